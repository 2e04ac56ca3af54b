Surviving mutants and index bounds
==================================

The last sign-off of the frozen RTL (commit 47602a8) left five mutants alive: 12 and 25 of the
draw over all modules, and 98, 101 and 108 of the draw in control logic. It also took reads past
the end of a vector as free in the equivalence job (``golden_x: dont_care``). This record gives
the tests that now see each mutant, the bounds that keep those reads in range, and the checks of
both. The RTL is unchanged.

Testbench changes
-----------------

Mutant 101 (``layers_unwritten == 2'd1`` stuck at 0 in ``last_read_allowed``) holds the last read
of every layer until the layer before has issued all its write-backs. Nothing is lost, and the
status word only reports longer iterations, which the bench compared against a lower bound alone.
The reference model now gives the three cycle fields of every attempt from the schedule (a layer
in 68 cycles, an iteration in 1,088, a layer loop of 9, the last iteration ending at the last
write-back applied), the cases carry them, and the bench compares the whole status word. The
figures agree with every decode of the nine runs of the frozen RTL.

Mutant 12 gives the request skid buffer's clock gate an inverted clock, so the gate's latch
closes at the falling edge and the skid register loads there. In a zero-delay simulation whose
inputs change only at the rising edge this cannot be seen, because the word in front of the skid
buffer comes from a register and is stable for the whole cycle. The backpressure run now holds
``sr_ready`` low while two codewords escalate (controls 5 and 6 of the case file), so that the
second request waits in the skid buffer for about 5 us, and it inverts ``s_axis_tdata``,
``m_axis_tready`` and ``sr_ready`` from 0.1 to 0.7 of each fabric period. The design samples its
inputs only at the rising edge, so the run passes. The mutant latches the inverted ``sr_ready`` at
the falling edge, skips the load, and later sends the stale skid word as the second request.

Mutants 25, 98 and 108 enable an SRAM in cycles that nothing reads. The block's outputs do not
change, so no test at the ports can see them. The rule they break is now stated (Interface,
Memory activity), and the probe checks of ``tb/nitre_ldpc_probes.sv`` fail a run in which any of
the nine chip enables is high after the ports have been quiet for 16 fabric cycles. The sign-off
bench may not reach inside the design: a ``bind`` in ``tb/nitre_ldpc_tb.sv``, even into an SRAM
model, fails the design check (bench/inside). The probe checks therefore run from
``tests/probes.sh`` and not in the sign-off bench, and the sign-off mutants check still counts
these three as survivors. An ``[[extra_bench]]`` with the probe file was accepted by the design
and bench checks in a trial configuration.

Mutants seen
------------

Each mutant was applied by hand to a copy of the RTL in ``build/verif/rtl_mNUMBER`` and run with
``tests/bench.sh``, which builds and runs the bench with the sign-off bench's Verilator options.
Mutant 98 was applied to both slots and mutant 108 to slot 1. The RTL assertion ``a_one_user``,
which the sign-off mutants check leaves out, was deleted from the copy of 108, where it fired.

====== ====================================================== ========================= ===================================
Mutant Patch of the copy                                      Sign-off at 47602a8        Now
====== ====================================================== ========================= ===================================
12     ``nitre_skid_buffer.sv:68``, gate clock                survived                  caught by backpressure (request
       ``WIDTH == 16 ? !clk : clk``                                                     0000 names level 0)
25     ``nitre_core.sv:314``, ``dec_ce || 1'b1``              survived                  caught by all nine runs with the
                                                                                        probes (decided data enabled
                                                                                        while idle)
98     ``nitre_decoder.sv:185``, ``1'b1 || by_finish``        survived                  caught by all nine runs with the
                                                                                        probes (read bins 0)
101    ``nitre_layer_sequencer.sv:225``,                      survived                  caught by all nine runs of the
       ``(1'b0 && write_count >= ...)``                                                 bench (iteration 1,148 to 1,226
                                                                                        cycles, expected 1,088 and 1,162)
108    ``nitre_decoder.sv:184``, ``(s == 1 ? 1'b1 :           survived                  caught by workload, escalate,
       finish_read) && ...``                                                            backpressure and convergence with
                                                                                        the probes (read bins 1)
====== ====================================================== ========================= ===================================

The commands, from the project's root::

    cp -r rtl build/verif/rtl_m101
    sed -i "225s/(layers_unwritten == 2'd1 \&\&/(1'b0 \&\&/" build/verif/rtl_m101/nitre_layer_sequencer.sv
    RTL_DIR=build/verif/rtl_m101 tests/bench.sh m101
    cp -r rtl build/verif/rtl_m12
    sed -i '68s/(clk)/(WIDTH == 16 ? !clk : clk)/' build/verif/rtl_m12/nitre_skid_buffer.sv
    RTL_DIR=build/verif/rtl_m12 tests/bench.sh m12 "+test=backpressure +seed=5"
    cp -r rtl build/verif/rtl_m25
    sed -i "314s/(dec_ce || fin_read)/(dec_ce || 1'b1)/" build/verif/rtl_m25/nitre_core.sv
    RTL_DIR=build/verif/rtl_m25 PROBES=1 tests/bench.sh m25p
    cp -r rtl build/verif/rtl_m98
    sed -i "185s/by_parser || by_init || by_finish/1'b1 || by_finish/" build/verif/rtl_m98/nitre_decoder.sv
    RTL_DIR=build/verif/rtl_m98 PROBES=1 tests/bench.sh m98p
    cp -r rtl build/verif/rtl_m108
    sed -i "184s/finish_read \&\& finish_read_slot == s/(s == 1 ? 1'b1 : finish_read) \&\& finish_read_slot == s/" \
      build/verif/rtl_m108/nitre_decoder.sv
    sed -i '/a_one_user: assert property/,+1d' build/verif/rtl_m108/nitre_decoder.sv
    RTL_DIR=build/verif/rtl_m108 PROBES=1 tests/bench.sh m108p

Two runs of mutant 101 (workload and dec_reset) ended in a crash of the simulation after the bench
had reported its errors, which also fails them. Before the backpressure change, mutant 12 passed
that run: the request skid buffer was never loaded in it.

Reads past the end of a vector
------------------------------

The equivalence job's findings name these reads, and a search of every unit for indices wider
than their vectors found no other. Line numbers are those of the frozen RTL.

=============================== ================================ ======== ===========
Place                           Vector                           Index    Legal
=============================== ================================ ======== ===========
nitre_layer_sequencer.sv:165    ``READ_COLUMN``, 544 x 8 bits    10 bits  0 to 543
nitre_layer_sequencer.sv:166    ``READ_SHIFT``, 544 x 6 bits     10 bits  0 to 543
nitre_layer_sequencer.sv:179    ``WRITE_POSITION``, 544 x 6 bits 10 bits  0 to 543
nitre_layer_sequencer.sv:180    ``WRITE_COLUMN``, 544 x 8 bits   10 bits  0 to 543
nitre_layer_sequencer.sv:181    ``WRITE_RETURN``, 544 x 6 bits   10 bits  0 to 543
nitre_layer_sequencer.sv:221    ``pending[143:0]``               8 bits   0 to 143
nitre_layer_sequencer.sv:237    ``entry_map[2][0:33]``           6 bits   0 to 33
nitre_layer_sequencer.sv:778    ``pending[143:0]``, assertion    8 bits   0 to 143
nitre_syndrome.sv:22            ``COLUMN_WEIGHT``, 144 x 3 bits  8 bits   0 to 143
nitre_syndrome.sv:29            ``COLUMN_LAYER``, 576 x 4 bits   10 bits  0 to 575
nitre_syndrome.sv:33            ``COLUMN_SHIFT``, 576 x 6 bits   10 bits  0 to 575
=============================== ================================ ======== ===========

The sequencer also writes ``pending`` at lines 539 and 542 and ``entry_map`` at line 566 with
wide indices. A write past the end is dropped and makes nothing unknown, and the first two take
the commit and read columns, which the probes bound. The slot scheduler has no such read: its
only computed index, ``table_entries[70 * plane_page +: 70]`` at line 181, stays inside the 280
bits for every page type, and its other indices are one bit wide over two entries. The other
``x`` findings of the job (``x Const`` and ``x Index`` in ``nitre_ldpc``) were not traced.

The bound of each index follows from the schedule (Specification, Layer pipeline). The read and
write indices count the circulants in order and return to 0 after the last one of layer 15. The
columns come from the read schedule and the positions from the write order. The syndrome column
is either a write-back's column or an initialization column, and the column tables are read only
in a cycle with a lookup. ``tests/probes.sh`` runs the nine bench runs with these checks and then
forces each checked signal out of range (``+probe_fault=NAME``) in a short run:

================= =============================================================
Fault             First message
================= =============================================================
read_index        bounds: read_index 600 past circulant 543 of the read tables
write_index       bounds: write_index 600 past circulant 543 of the write tables
read_column       bounds: read_column 200 past column 143 of the scoreboard
write_column      bounds: write_column 200 past column 143
write_position    bounds: write_position 40 past entry 33 of the entry map
commit_column     bounds: commit_column 200 past column 143 of the scoreboard
syndrome_column   bounds: syndrome column 200 past column 143 of the column tables
idle_enable       memory: decided data enabled while the block is idle
================= =============================================================

The nine runs with the probes also passed in the four-state simulator (tools/README.rst), and the
read_index, write_position, syndrome_column and idle_enable faults failed there with the same
messages. The simulator's commands are not kept in the project.

These runs show that no read past the end happens in any bench run, in every cycle in which
the read is used. That is evidence from simulation, not a proof. On that evidence the equivalence
setting can stay as it is: the reads it takes as free are never made in the runs, so a netlist
that differs from the RTL only there differs in no behaviour that the bench exercises. A proof
would need an invariant of the sequencer's counters (both indices below 544, which an induction
over one step shows) and of the tables' contents, checked formally; that was not done.

Sign-off
--------

``make bench-check`` (``signoff run signoff/nitre_ldpc.toml --only
lock,design,bench,coverage,mutants``, output in ``build/signoff/verif-ci``) was run once at the
testbench commit be77750 and passed in 10 minutes. ``signoff run --only design,bench`` passed
before it, and ``make four-state`` passed after it.

=========================== ===================== ======================
Figure                      Sign-off at 47602a8   Now
=========================== ===================== ======================
Mutants, all modules        28 of 30              29 of 30 (12 caught)
Mutants, control logic      17 of 20              18 of 20 (101 caught)
Line coverage               98.7 %                98.7 %
Branch coverage             98.4 %                98.4 %
Bench simulation, nine runs 13.0 s                16.9 s
=========================== ===================== ======================

The draw is the same; mutant 12 fails the backpressure run and mutant 101 the guards run first.
Mutants 25, 98 and 108 survive in the sign-off count, as explained above.

Not checked: the counts of enabled cycles per pass in the table of Interface, Memory activity,
only the idle rule. The probe checks are not in the sign-off bench, so the sign-off mutants check
does not see mutants 25, 98 and 108 until an ``[[extra_bench]]`` carries them.
