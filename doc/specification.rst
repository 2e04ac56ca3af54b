Nitre-LDPC specification
========================

Nitre-LDPC decodes quasi-cyclic LDPC codewords of 9,216 bits (1 KB of data
at rate 8/9) read from NAND flash. It runs layered normalized min-sum on 32
lanes and decodes a hard read first. When parity still fails at the
iteration limit, it asks the flash sequencer for a first and then a second
soft read and decodes again from 3-bit read bins mapped through an LLR
table. Each page type has its own table set, which is re-estimated after
every converged decode. The block is one flat ASAP7 layout, ``nitre_ldpc``,
with a 1.0 GHz decoder clock, an 800 MHz fabric clock and nine SRAMs. The
SSD controller holds 32 of them, four per flash channel.

What the block shows at its ports is specified in :doc:`interface`. This
chapter gives the structure behind it, the floorplan and the clocking.

Code
----

The parity-check matrix is built from a base matrix of 16 layers by 144
block columns with circulants of size Z = 64. It holds exactly 544
circulants, 34 in every layer. Block columns 0 to 127 carry data and 128 to
143 parity. The parity part is a dual diagonal with one weight-3 column,
so the encoder is a back substitution. The data columns have weight 4
except one of weight 3. The shifts are drawn with a fixed seed by
``model/gen_code.py``, which rejects every draw that closes a 4-cycle. The
same generator writes the layer schedule, which is the read order and the
write order of each layer's circulants, into ``model/code_table.txt`` and
into the RTL package ``rtl/nitre_code_pkg.sv``.

Arithmetic
----------

================================ =========================================
Quantity                         Format
================================ =========================================
Channel LLR (table entry)        5-bit signed, -15 to +15
APP LLR and Q = APP - R          8-bit signed, saturating at +-127
Check-message magnitude          4 bits, the minima of min(abs(Q), 15)
Normalization                    3/4, as m - (m >> 2) on both minima; in
                                 the normalization ECO a code for each
                                 read level (see below)
Check-node state of a row        min1 (4), min2 (4), index (6), sign (1)
================================ =========================================

For each row the min tracker visits the layer's circulants in read order.
It starts from min1 = min2 = 15 and index 0. A magnitude below min1 moves
min1 to min2 and becomes min1 with its read position as index. A magnitude
below min2 only replaces min2. Ties therefore keep the earlier position.
The edge sign is the sign of Q, and the row sign is the XOR of the row's
edge signs. The message to an edge has the normalized min2 as magnitude at
the index and the normalized min1 elsewhere, and the row sign XOR the edge
sign as sign.

The first iteration of every decode takes every old check message as zero,
so neither the check-node state nor the edge signs are ever cleared.

Units
-----

===================== ========== ===========================================
Unit                  Clock      Function
===================== ========== ===========================================
fabric interface      fab_clk    skid buffers on both streams and the request
                                 port, fabric halves of the three crossing
                                 FIFOs, reset sequencing, packet closing
                                 after a decoder reset
input mapper          dec_clk    packet parser, read planes into the slot's
                                 read-bin memory, configuration registers
                                 and master tables
escalation scheduler  dec_clk    two codeword slots and their copies, read
                                 levels, soft-read requests, choice of the
                                 next decode
initialization        dec_clk    read bins through the slot's table into the
                                 APP memory
lane array            dec_clk    forward rotate (512 bits), Q = APP - R_old,
                                 min tracker, R_new, APP update, return
                                 rotate (512 bits)
layer sequencer       dec_clk    schedule ROM, addresses, pending-write
                                 scoreboard (a bit per block column),
                                 layer-buffer free list
syndrome check        dec_clk    1,024 row parities kept as state and
                                 updated by every write-back, convergence
statistics and table  dec_clk    bin-against-bit counts after a converged
update                           decode, LLR re-estimation
finish pass           dec_clk    decided data and status beat to the output
===================== ========== ===========================================

SRAMs, clock gates, synchronizers and reset synchronizers stand behind
wrappers, one module per file. The SRAM models in ``sim/`` replace the
kit's simulation models, which OR their writes or are empty.

Layer pipeline
--------------

A layer is processed in two passes over its 34 circulants. The read pass
reads one block column from both APP banks (512 bits) and rotates it by the
circulant's shift. Rows 0 to 31 go to the 32 lanes in one cycle and rows 32
to 63 in the next, so each lane serves two rows. Each lane computes Q,
writes it to the layer buffer and updates its row's minima in one cycle.
The write pass reads Q back, adds R_new from the final minima, rotates back
and writes APP. The APP banks and layer buffers are single-port, and the
write pass of layer L runs in the cycles between the reads of layer L+1.
One circulant is thus processed every two cycles in both passes together.

The requirements bound the delay from a layer's last APP read to its last
write-back at 10 cycles. Taken literally this cannot hold on single-port
SRAMs at one circulant every two cycles, because 34 write-backs alone take
68 cycles. The block reads the bound as the layer loop that is paid once
per layer: from the read of a layer's last circulant to the write-back of
the first circulant in its write order, SRAM read and write included, at
most 10 cycles. The status word reports the longest such loop of an
attempt (``layer_loop_cycles``), and the testbench checks it. A read of a
block column whose write-back is still pending stalls until that
write-back. The schedule generator orders each layer's reads and writes so
that layer L+1 seldom waits on layer L or L+2, and checks the whole
iteration with a cycle-level model of the two passes. The iteration bound
is then 16 x (68 + 10) = 1,248 cycles, within the 1,250 required.

The layer buffer is a circular store of 64 entries. Entries are taken from
a free list at the read pass and returned when the write pass reads them,
so an entry is never reused before its write-back has read it.

The edge signs of a layer are the signs of its Q values, which are known
in the read pass. Each edge-sign word holds four circulants in read order.
It is read before its first circulant and rewritten after its fourth, both
in the read pass, so the macro needs no write mask.

Initialization reads the planes of two block columns (one read-bin word a
plane) and writes both APP banks twice. At read level 2 the 144 block
columns take 216 cycles, and at levels 0 and 1 they take 144. The last APP
writes trail the last read by the mapper's pipeline, so layer 0 starts
under the scoreboard on columns that are already written.

Early termination is exact. The syndrome unit keeps the 1,024 row
parities (16 layers of 64 rows) of the current decisions. Initialization
clears them and adds in the hard decisions of every block column as it is
written, rotated by the shift of each of that column's circulants into
those layers' parities. Each write-back adds its change vector (new
decisions against old) in the same way. In the first iteration the old
decision is the sign of Q from the layer buffer and the decided-data
memory is only written. From the second iteration on it is read from the
decided-data memory, which then holds the current decision of every bit,
and the word is rewritten. A decode runs at least one full iteration. It
stops right after the first write-back that leaves every parity zero, in
the middle of an iteration if that is where the decisions become a
codeword, and the write-backs still in the pipeline are dropped.

Some registers of the layer sequencer and the syndrome unit are wider
than the tables they index, and a read past the end of a table is unknown
in simulation. The schedule keeps each index in range in every cycle from
the second clock edge after reset, and the syndrome unit reads its column
tables only in a cycle with a lookup. The testbench's probe checks assert
these bounds in every cycle of every bench run (``tests/probes.sh``). The
slot scheduler and the other units index only within their vectors.

=============================== ============= ===== =========================
Index                           Table         Bits  Bound
=============================== ============= ===== =========================
read index, write index         read and      10    0 to 543, back to 0 after
                                write                the last circulant of
                                schedules            layer 15
read, write and commit column   scoreboard    8     0 to 143, columns of the
                                                    schedule
write position                  entry map     6     0 to 33, a read position
syndrome column                 column        8     0 to 143 in every cycle
                                tables              with a lookup
=============================== ============= ===== =========================

Slots and escalation
--------------------

The block has two codeword slots, each with its own read-bin memory, so
the next codeword loads while this one decodes. When a codeword's hard
plane is complete, its slot copies the page type's table set (2, 4 and 8
entries for read levels 0, 1 and 2), the iteration limits and the
escalation policy, and uses the copy for every read level of that
codeword. Configuration packets and table updates write only the master
copies and never wait, so a configuration packet can never stall the input
behind a soft plane.

After the last attempt of a codeword, the finish pass reads the
decided-data memory and the slot's read bins, streams 128 data beats and a
status beat, and counts read bin against decision for all 9,216 bits of a
converged decode. The re-estimated entries of that page type and read
level are held until the last bin is done and then written to the master
table in one cycle, before the status beat is sent, so a slot's copy holds
all of an update or none of it. The finish pass
overlaps the next codeword's initialization. The next decode's first
write to the decided-data memory waits until the finish pass has read all
144 words, so output back-pressure delays the next codeword and never
corrupts this one.

Memories
--------

=============================== ================== ===== ===== ===========================
Use                             Macro              Count Words Access while decoding
=============================== ================== ===== ===== ===========================
APP LLRs, bits 0-31 and 32-63   fakeram7_256x256   2     144   a read and a write every
of each column                                                 2 cycles
Layer buffer, Q of rows 0-31    fakeram7_64x256    2     64    a read and a write every
and 32-63 at one address                                       2 cycles
Edge signs, four circulants a   fakeram7_256x256   1     144   a read and a write every
word                                                           8 cycles
Check-node state, four words a  fakeram7_64x256    1     64    four reads and four writes
layer                                                          a layer
Read bins, one a slot, plane p  fakeram_256x128    2     216   up to a read a cycle in
at words 72p to 72p+71                                         initialization and finish
Decided data, a column a word   fakeram_256x64     1     144   a write every 2 cycles,
                                                               and a read from iteration 2
=============================== ================== ===== ===== ===========================

For IR analysis each 256x256 macro draws 6 mW, each 256x128 4 mW and each
other macro 3 mW at 1.0 GHz, 38 mW in all.

Clocks, resets and test
-----------------------

========== ============ ============ ================== =================
Clock      Mode func    Mode shift   Setup uncertainty  Hold uncertainty
========== ============ ============ ================== =================
dec_clk    1.000 ns     10 ns        30 ps              10 ps
fab_clk    1.250 ns     10 ns        38 ps              10 ps
========== ============ ============ ================== =================

Three gray-pointer FIFOs cross between the clocks: input (66 bits), output
(65 bits) and request (16 bits). Crossing paths are bounded by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, at
0.8 ns on paths launched by ``dec_clk`` and 1.0 ns on paths launched by
``fab_clk``. Bounds below the source period keep launch skew from letting
one gray increment overtake the one before.

The constraints take each level's periods as settings (``DEC_PERIOD_PS``
and ``FAB_PERIOD_PS``, the functional periods in ps) together with the
specification's limit on any crossing or reset bound (``CROSSING_LIMIT_PS``),
which the level's sign-off configuration gives as variables of its modes,
and derive every bound from them, in both modes: each Gray-pointer bound is
0.8 of its source period in whole ps, rounded down, the release of either
reset is bounded to one decoder period, and no bound exceeds the limit.

========================= ========= ========= ==================================
Bound                     1.0 GHz   1,200 MHz What binds at 1,200 MHz
========================= ========= ========= ==================================
Launched by ``dec_clk``   800 ps    666 ps    0.8 x 833 ps, rounded down
Launched by ``fab_clk``   1,000 ps  800 ps    the limit (0.8 x 1,250 ps is 1,000)
Reset release             1,000 ps  800 ps    the limit (one period is 833 ps)
Limit                     1,000 ps  800 ps    the specification's limit
========================= ========= ========= ==================================

At the 1,200 MHz grade (``dec_clk`` at 0.833 ns, ``fab_clk`` at 1.25 ns)
every bound is therefore shorter than both periods, and the decoder-launched
pointers keep 167 ps below their source period.

The SRAM clock pins are taken off the clock root before the tree is built.
Each is then driven by its own copy of the nearest register leaf buffer,
fed from that leaf's branch and placed at the macro pin, so an SRAM clock
arrives with the registers around it plus one buffer stage into its 25 fF
pin. The late offset against the mean register arrival is meant and needs
no constraint. It lends setup time to the paths into the SRAM and takes it
from the paths out of it, which keep ample slack. Its size is not designed,
because each copy keeps the size of the leaf buffer it was taken from. At
SS the offsets are +3.0 to +23.4 ps on the frozen database and +2.1 to
+23.2 ps on the ECO one (``make clock-report``), the largest at the sign
RAM. The 1,200 MHz grade chooses the feed and size of each SRAM clock
buffer instead (Speed grade below).

``fab_rst_n`` is the reset of the fabric and of the block's peers on both
streams, and it resets the whole block. The decoder domain takes it through
its own synchronizer. ``dec_rst_n`` resets the decoder domain alone. It
reaches the block only through a ``fab_clk`` synchronizer, which stops
the ports and only then asserts the decoder domain's reset, so that every
fabric register sees the reset at the same edge. The sequence that follows
is given in :doc:`interface` (Resets). Port flip-flops are registered and
reset, and ``m_axis_tlast`` is qualified by ``m_axis_tvalid``, so no
control output is unknown after reset. Reset synchronizers assert at once
and release after two cycles of their own clock.

Datapath registers have no reset. Control registers have a synchronous
reset from the synchronizers, because no ASAP7 scan flip-flop has an
asynchronous one. The enable of every clock gate is ORed with its domain's
synchronized reset, so gated registers see a reset edge.

Scan is full in both domains: eight chains on ``dec_clk``
(``scan_in[7:0]``, ``scan_out[7:0]``) and one on ``fab_clk``
(``scan_in[8]``, ``scan_out[8]``), with ``scan_en``. The chains are
stitched by location after the first global placement, and at the
1,200 MHz grade ordered by clock leaf once the tree is built. No chain mixes
clocks or ends on a synchronizer's first stage, and the reset synchronizer
flip-flops stay out of the chains. Clock gates are the kit's integrated
clock gate with its test enable tied to ``scan_en``, one for each enable
group in both domains.

Port budgets, in mode ``func``, count from the mean clock arrival at the
port registers. The handshake return of each interface takes that
interface's budget. Minimum delays are 0, every input is driven by
``BUFx2_ASAP7_75t_R`` and every output is loaded with 5 fF.

=================== ======== =============================================
Interface           Edge     Budget (input and output delay)
=================== ======== =============================================
Input stream        west     500 ps
Output stream       east     625 ps
Soft-read request   east     560 ps
Clocks, resets,     south    set in mode ``shift``
scan
=================== ======== =============================================

Floorplan
---------

The data flows from west to east, and the pin edge of every macro faces the
logic that uses it most. Macros are placed R0 or MY (pins on M4 on a
vertical edge), flush with the core's north and south edges or with each
other, at their LEF sizes.

=================== ================================================
Column              Contents, west to east
=================== ================================================
West strip          input port buffers, skid buffer, fabric half of
                    the input FIFO
Read-bin column     read bins 0 (north) and 1 (south), pins east
Mapper channel      packet parser, mapper, table sets, statistics
APP column          APP banks 0 (north) and 1 (south), pins east
Lane channel        both rotates beside the APP pins, 32 lanes,
                    check-node state registers, syndrome, sequencer
Layer-buffer column layer buffers 0 and 1 and check-node state,
                    stacked from the south, pins west
Sign channel        edge-sign and decided-data packing and pipeline
Sign column         edge signs (south) and decided data above, pins
                    west
East channel        finish pass, status, output FIFO, request port,
                    east ports
=================== ================================================

Utilization is the area of standard cells (taps, buffers and clock tree
included, fill and decap not) plus macros, over the core area less the
process-monitor keep-out, and it must be 52% on the routed design. The
sign-off command divides by the whole core, so its figure reads about 0.7
points lower. Cells grow 8 to 24% from the scan netlist to routing, so the
core is sized for the routed cell area. With 16,559 um2 of macros, the
first estimate of 7,500 um2 of cells after synthesis, 16% growth and 265
um2 of taps, the core is about 273 x 182 um, 3:2 and wider than tall. The
outline is recomputed from the first placement.

The process-monitor keep-out is a placement blockage and an M1 to M7
routing blockage of 25 x 25 um at the north-east corner of the core. The
M8 and M9 straps pass over it, and the east ports lie below it. Signals
use M1 to M7, and M8 and M9 carry only the supplies. The grid has rails on
M1 and M2, straps on M5 over every macro to reach its M4 supply pins, and
a top mesh on M8 and M9 whose straps are the block's supply pins.

``dec_clk`` enters at the south of the lane channel and ``fab_clk`` at the
south between its two islands. SRAM clock pins hang on the register tree,
not on a separate macro tree, so that each SRAM sees the insertion delay
of the registers around it.

Targets
-------

=========================================== ==========================
Target                                      Figure
=========================================== ==========================
Iteration                                   at most 1,250 cycles
Initialization                              at most 216 cycles
Sustained hard reads converging in two      at most 2,750 decoder
iterations                                  cycles a codeword
Cells                                       about 83,000 placed
SLVT share                                  at most 28% of cells
Static IR drop                              3% of the supply on each
                                            rail
Kit-update ECO                              no banned cell, at most 15%
                                            of standard cells changed
                                            beyond the replacements
=========================================== ==========================

The number of lanes, ``LANES``, is 32. The customer's estimate of about
50,000 instances was checked on the first placed design at 32 and at 16
lanes (72,129 and 67,156 placed cells). The per-row check-node state, the
512-bit write path, the syndrome state and the finish pass do not scale
with the lanes, so halving them saves only 7% of the cells. Sixteen lanes
are allowed, with each circulant taking four cycles and an iteration bound
of 16 x (136 + 12) = 2,368 cycles, but they halve the decode rate. At the
workload's 2,101 cycles a codeword, one 32-lane decoder returns 1 KB every
2.1 us (about 0.49 GB/s), so four decoders match one 2,000 MT/s byte-wide
flash channel and thirty-two match the 15.75 GB/s of a PCIe Gen5 x4 link.
The planned size is therefore the routed count of the frozen design,
about 83,000 placed cells without taps (83,027 on the frozen database).

Speed grade
-----------

The 1,200 MHz grade, ``nitre_ldpc_1200``, is the frozen RTL on the updated
kit from synthesis on. It runs the frozen database's flow scripts with
settings of its own (``flow/levels/nitre_ldpc_1200.mk`` and ``.tcl``) in
``build/grade``, and its make targets carry the suffix ``-1200``. The
banned cells are never mapped, and placement RC and extraction take the
raised capacitance. ``dec_clk`` is at 833 ps and every crossing and reset
bound at most 800 ps (table above).

Synthesis maps to LVT alone, with the RTL's clock gates in RVT. The layout
repairs may use RVT and LVT, and swap cells that have slack back to RVT.
SLVT stays barred unless a cone fails, so the share of at most 28% is a
reserve. The grade's share is 0%.

The outline is the grade's own. With 9,156 um2 of cells in the synthesized
netlist, 1,077 um2 more for the scan flops, 13% growth to the routed
design, the taps and 16,559 um2 of macros at 52%, plus the keep-out, the
first estimate was a core of 287.712 x 192.240 um. Its route read 51.8%,
but once the chains were ordered by leaf and hold took its measured margin,
the routed cells fell to 8.5% above the scan netlist and the same outline
read 51.0%. The outline is therefore fixed from the route of the final
flow: a core of 285.120 x 190.080 um in a die of 289.440 x 194.400 um,
which reads 52.1% on the grade's database. The height keeps the 2.16 um step of the macro
columns. Exactly 3:2 at that height (a core 287.280 um wide) read 51.4%,
and the next step down would give about 52.7%, so the die is 1.489:1.

The column order of release 1.0 stays, after the paths between the macro
columns were timed on the grade's first placement at SS with the raised RC.
The 512-bit buses leave the APP banks on their east edges, into the lane
channel, so neither the forward rotate nor the return crosses a macro. The
paths that bind lie inside the lane channel and the finish pass.

=============================================== ============ =============
Path (placed, SS, raised RC, 833 ps)            Columns      Setup slack
=============================================== ============ =============
APP read data to the lanes' read register       APP to lane  388.6 ps
Forward rotate (read register to lane input)    lane         152.2 ps
Return (write-back sum to APP write data)       lane         106.4 ps
Write data into the APP banks                   lane to APP  405.1 ps
Layer-buffer read into the write path           layer to     404.2 ps
                                                lane
Lane rows into the layer buffers                lane to      436.9 ps
                                                layer
Min tracker (lane input to row registers)       lane         40.9 ps
Column popcounts of the finish pass             finish       42.9 ps
Write-back adder                                lane         45.4 ps
=============================================== ============ =============

Pins keep their 1.0 sides, and the grid and its bump feed points are those
of release 1.0 on the new outline. Once the ports are buffered, the nets of
every port but the clocks are held, because setup repair removed the buffer
behind ``sr_ready`` and left the port on logic. The static drop is judged with the
SRAM power scaled to 1,200 MHz.

The clock tree is built as at 1.0 GHz. Each SRAM clock pin then gets a
buffer whose feed (the nearest register leaf's branch, or the net one
buffer above it) and size are chosen so that its arrival comes nearest the
mean register arrival of its clock, because a copy of the leaf buffer on
the branch arrives later than the leaf. The size is chosen again on the
global route's estimate. Both estimates missed the extracted arrival at
an SRAM clock pin by up to 10 ps, against a range of register arrivals of
about 21 ps, so after detailed routing an SRAM whose clock pin lies
outside that range on extraction gets the size nearest the mean, and the
nets of the changed cells are routed again before the repair on extracted
wires. The clock report fails an SRAM whose clock pin arrives outside the
register arrivals at SS or FF.

Hold is planned against the measured error of the estimates. After the
tree, each scan chain keeps its flops but orders them by clock leaf, so
that a stitch from Q to SI stays under one leaf (14,058 of 14,803
stitches, against 6,313 in the placement order). A chain still ends on a
flop that is neither a synchronizer's first stage nor a crossing. Hold is
repaired on placement estimates to 10 ps, after global routing on the
global-route estimate to 10 ps (``route_hold_margin``), and on the
extracted wires to 5 ps after detailed routing. The error of each
estimate against extraction at FF is measured endpoint by endpoint on the
final database, with its placement routed globally again for the
global-route estimate (``make hold-error-1200``):

=================== ========= ================= =================
Endpoints below 50  Count     Placement         Global route
ps of hold at FF              99th / largest    99th / largest
=================== ========= ================= =================
All                 25,338    +7.1 / +54.5 ps   +4.8 / +22.3 ps
Scan inputs (SI)    14,649    +3.9 / +54.5 ps   +3.2 / +15.8 ps
SRAM inputs         1,640     +20.7 / +32.9 ps  +11.0 / +22.3 ps
Other               9,048     +6.3 / +19.6 ps   +4.4 / +11.2 ps
=================== ========= ================= =================

All includes the one output port. The endpoints whose placement estimate
errs by more than the margin, mostly SRAM inputs and the first stitch from
each scan-in port, are left to the later repairs. The repair after global
routing takes one margin for all endpoints, so the SRAM inputs set it.
Their error lies 1.0 ps past the margin at the 99th percentile, so ``make
hold-error-1200`` fails. Those endpoints rest on the repair on extracted
wires, which sees them as sign-off does. The margin stays at 10 ps because
20 ps added enough hold buffers to take the normalization ECO past its
utilization bound, and a smaller margin for the other classes, with the
SRAM inputs kept at 10 ps by a larger hold uncertainty on their clock
pins, made the repair insert 352 more hold buffers
(``runs/port_faults.rst``, ``runs/grade_release.rst``). ``make
hold-error-1200`` fails where any class's 99th percentile at FF lies past
the margin. SS is reported and not judged: 267 endpoints lie below 50 ps
there, and the global-route estimate errs up to +4.8 ps at the 99th
percentile on the scan inputs and +20.9 ps on the six others. The SRAM
clock buffers are chosen against the mean arrival of every register clock
pin of their clock. There is no RTL change in the grade.

Normalization ECO
-----------------

Release 1.2 adds a normalization code for each read level to the 1,200 MHz
grade (registers ``0x120`` to ``0x122`` and the table of the four codes in
the interface), as a functional ECO on the grade's routed database
(``nitre_ldpc_1200-eco``). The RTL and bench changes are patches in
``eco/norm``, applied to a copy of ``rtl/`` and ``tb/`` in the build folder,
so the released sources stay as they are.

The master codes sit beside the iteration limits under the policy gate, a
slot copies them with the limits when its hard plane completes, and the
code of the attempt's level is registered with the iteration limit when the
attempt starts. Four copies of that register, one for each group of eight
lanes, load in the next cycle on the ungated ``dec_clk`` with a load
enable, long before the first message of the attempt is formed.

The normalizer does not sit behind the index compare of the message paths.
On the grade's routed database at SS those endpoints had the least slack of
the paths that the change could touch:

================================== ========= ========= ===================
Endpoints (extracted, SS)          Worst     Median    Normalizer behind
================================== ========= ========= ===================
Old messages (``r_old``, 160)      +44.1 ps  +92.4 ps  index compare
New messages (``r_new``, 320)      +51.5 ps  +114.5 ps index compare
Final state (``g_final``, 960)     +82.5 ps  +151.2 ps min tracker
Old state from memory (960)        +463.5 ps +492.2 ps memory read
================================== ========= ========= ===================

A normalizer built for the shortest path from the magnitude takes about
120 ps, and the patched synthesis's about 240 ps, so behind the index
compare the message paths missed by up to 520 ps on placement estimates.
Normalizing both minima in parallel with the compare (192 normalizers, 2.0
to 2.6 um2 each, 384 to 505 um2) would pass the area budget. The
normalizer therefore takes both minima of each lane's min tracker on their
way into the final state: 64 normalizers, each with the code copy of its
group of eight lanes. The final state and the check-node memory hold
normalized minima, the old and new messages select them as they are, and
an old message is still exactly the new message of the iteration before.
The first iteration of each attempt takes the old messages as zero, so a
state left by an attempt with another code is never read.

The patched RTL is synthesized with the grade's settings, the normalizer
kept as a module of its own. ``eco/norm/compose.py`` compares the grade's
final netlist with the patched netlist over random values of every
register, macro output and input, with ``scan_en`` low, and finds the
sinks whose function changed. From each it copies the patched logic
backwards until it reaches a net whose function (or its complement) the
routed database has, so that everything before the minima, the index
compare and the minimum select stay as routed. Each normalizer is taken
from a build of the module alone for the shortest path from the magnitude
(``eco/norm/normalizer.sdc``). The gates of the routed database that then
drive nothing are removed. Every such match is proved by the equivalence
checker on the logic behind both nets before any layout step (matches that
it refutes are copied instead), and the edited netlist is compared with the
patched one on 4,096 random values.

The sequencer's ``read_column`` and ``read_shift`` registers read the code
tables at a 10-bit index, and the tables end at entry 543. The entries past
the end, which the design never reads, are unknown in the RTL, and each
synthesis fills them in as it likes. The patched sequencer spells them out
as the grade's netlist computes them (``eco/norm/past_tables.py``, checked
against that netlist by ``make norm-past-tables``), so the two netlists
agree there and the ECO keeps the grade's cells for both registers.

The layout stages start from the grade's final database. New cells are
placed at the mean of the cells on their nets and put into free sites with
every other cell fixed. New registers join the nearest leaf under their
own clock source and the scan chain of the nearest flop, behind it. Setup
and slew are repaired on placement estimates with every cell of the grade
held (the repair sizes the new cells, may make them SLVT and adds buffers).
Every signal net is then routed anew: with the grade's wires kept, the
router did not close on the touched nets. Setup is repaired again on
extracted wires in rounds that route the changed nets, and the routed
repair mends hold. Each new scan link passes a hold buffer. The ECO's figures are in the
README's table of targets and in ``runs/reset_entry.rst``.

Kit update
----------

A script builds the updated kit from the installed one into the build
folder. The full-adder and majority cells, the AOI and OAI cells with
three input groups and every xp33 size become dont-use, and the
capacitance per unit length rises by 12% on M1 to M3 and by 6% on M4 to
M7, with resistance unchanged, in both the placement RC and the
extraction rules. From the first placement on, the design is also timed
with the updated RC and ban, so that the pipelining of the min tracker,
the popcounts and the layer loop is chosen with the update in view. The
update is taken as an ECO on the frozen routed database, with its own
sign-off configuration, a [frozen] table and its own change report.
