Normalization ECO on the grade
==============================

The runs that decided the normalization ECO on the 1,200 MHz grade's routed database
(``nitre_ldpc_1200-eco``). Timing figures of the layout steps are the layout program's, at SS for
setup and FF for hold; sign-off figures are named as such. The grade's figures come from its
final database, which equals release 1.1's byte for byte.

Where the normalizer sits
-------------------------

The grade's slack on the endpoints that a normalizer could stand in front of, on extracted wires
(``scripts/message_slack.tcl``, ``make norm-endpoints``):

==================================== =========== ============ ============
Endpoints                            Setup at SS Setup median Hold at FF
==================================== =========== ============ ============
Old messages (``r_old``, 160)        +44.1 ps    +92.4 ps     +38.2 ps
New messages (``r_new``, 320)        +51.5 ps    +114.5 ps    +33.7 ps
Final state (``g_final`` rows, 960)  +82.5 ps    +151.2 ps    +19.0 ps
==================================== =========== ============ ============

The first plan put the normalizer behind the index compare of each message path (96
normalizers). Patched into the grade and timed on placement estimates it missed by far: worst
-583 ps (old) and -517 ps (new) with a normalizer built for least area (26 cells, 2.0 um2),
-423 and -520 ps with the patched synthesis's own (33 cells, 2.6 um2), the medians -120 to
-220 ps. Both minima normalized in parallel with the compare would take 192 normalizers, 384 to
505 um2, past the 240 um2 budget. The normalizer therefore moved onto both minima of each lane's
min tracker (64 normalizers, built alone for the shortest path from the minimum: 32 cells,
2.4 um2), so that the check-node state holds normalized minima and the message paths lose the
3/4 logic.

The plan of the patch
---------------------

``eco/norm/compose.py`` found 939 sinks whose function differs between the grade's final netlist
and the patched synthesis: 512 final-state bits, 256 new-message and 128 old-message bits, the
36 inputs of the 28 new registers and the policy gate's enable, and 14 bits of the sequencer's
code-table registers (``read_column``, ``read_shift``), which read their tables past the end and
so differ between two syntheses in states that the design never reaches (since cb02eae the
patched sequencer spells those entries out as the grade's netlist has them, and the ECO keeps
those cones: ``runs/norm_changes.rst``). The substitution of the
3/4 result (keeping the released sign logic) failed on all 49 normalizers where it was tried,
because the released message logic reads the magnitude beyond the 3/4 result.

The first plans matched the routed database's nets by their values over 4,096 random patterns
alone. Sign-off's ``equiv`` then found five of the six master code registers different from the
synthesized netlist, and ``gatesim`` failed ``norm_resets`` on the final netlist: one net of the
address decode had been matched to a routed net that differs only for the three new addresses,
which random patterns never hit. Every match is now proved by the equivalence checker on the
logic behind both nets (``eco/norm/compose.py``, ``prove_boundary``); that net was refuted and is
copied instead. The plan of the released build proves 1,447 pairs.

Route
-----

With the grade's wires kept, the router took the touched nets (about 4,800) through 25
iterations of 3 to 4 minutes and still left 374 violations; the run was stopped. A route of every
net from fresh guides ends clean in about 3 minutes, so the ECO routes all nets. The placement
estimate had put the copied code-table cones about 300 ps too early; setup is therefore
repaired again on extracted wires, in rounds that each route the changed nets, before the routed
repair mends hold.

Placement repair held the grade's cells (dont_touch) after a first repair without that hold had
resized 19,509 cells to close setup; with the hold the repair works on the new cells and adds
buffers.

The database
------------

The figures below are of the database that ``make norm-eco`` builds from commit 11f11d0 (the
layout scripts have not changed since); a rebuild gives the same DEF and netlist. The change
report is ``make norm-changes`` against the grade's final DEF.

==================================== ========= ======================================
Change (standard cells)              Count     Note
==================================== ========= ======================================
Added by the patch                   4,183     of the plan's 4,417 (normalizers,
                                               copied sign, select and code-table
                                               logic, 28 registers); the repairs
                                               rebuilt the other 234
Added by repair                      1,000     buffers and sized copies, with 56 hold
                                               buffers on the new scan links
Removed                              2,487     the 3/4 and sign logic of the message
                                               paths, the code-table cones
Resized                              0         the grade's cells were held
Moved                                67        beside cells that the route's repair
                                               placed
Changed, each counted once           7,737     9.69% of 79,876, past the 8% budget
Net added area                       +204.8    um2, limit 240
==================================== ========= ======================================

Utilization by the specification's measure is 52.43% (11,530.4 um2 of cells and taps, 16,558.5
um2 of macros, 53,570.6 um2 of core less keep-out), 35.7 um2 below 52.5%. The SLVT share is
3.2% of 82,572 cells (1.9% of the area). ``make norm-checks`` passes every own check but the
change budget: banned cells (none), floorplan and utilization, scan shift through the nine
chains (the new registers sit in chains 0 and 4, now 1,742 and 1,735 flops), SRAM clock pins
at SS and FF, SLVT share, feed points, the patched RTL's four-state reset, the LEF's outline and
pins against the grade's (equal), and the equivalence of the ECO netlist with the patched RTL
(EQUIVALENT).

Endpoints that the patch changed, on the final parasitics (``make norm-endpoints``):

==================================== ================= ================= =================
Endpoints, worst / median (ps)       Grade, setup SS   ECO, setup SS     Hold FF, grade /
                                                                         ECO (worst)
==================================== ================= ================= =================
Old messages (``r_old``, 160)        +44.1 / +92.4     +59.6 / +106.3    +38.2 / +33.3
New messages (``r_new``, 320)        +51.5 / +114.5    +78.9 / +137.1    +33.7 / +34.7
Final state (``g_final``, 960)       +82.5 / +151.2    +15.9 / +93.3     +19.0 / +21.7
==================================== ================= ================= =================

.. image:: grade_eco_11f11d0.png
   :width: 480

The ECO database, cells coloured by unit: the normalizers and their copies sit in the
check-node state and lane array columns between the APP banks and the check-node memory.

Sign-off
--------

``signoff run signoff/nitre_ldpc_1200-eco.toml --record`` in the development checkout, on the
database above (1,510 s, alone on the machine; an earlier run beside CI was ended by the
kernel's out-of-memory killer)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS nitre_ldpc_1200-eco: 30 passed; not applicable: antenna, levels, faults, record

==================== ===================================== =====================================
Mode, corner         Worst setup                           Worst hold
==================== ===================================== =====================================
func SS              +33.6 ps, ``read_index`` to           +28.0 ps, ``scan_in[4]`` to a lane's
                     ``read_shift[3]`` (code table)        first SI
func TT              +195.9 ps (output ``scan_out[6]``,    +18.3 ps, ``scan_in[4]``
                     +220.0 ps into ``iteration_last``)
func FF              +251.8 ps (output ``scan_out[6]``)    +8.3 ps, lane ``q_rows`` into
                                                           ``u_layer_buf1`` (SRAM, estimate)
shift SS / TT / FF   +271.6 / +410.4 / +488.9 ps           as func
==================== ===================================== =====================================

Static drop 2.14% on VDD and 1.48% on VSS, power 111.4 mW at TT on the workload (76.9 mW in the
SRAMs), 82,572 placed cells, bench coverage 99.1% of lines and 98.8% of branches on the patched
RTL, 29 of 30 and 18 of 20 mutants caught. The survivors are in the released SRAM enable logic
(``nitre_core.sv`` line 319, ``nitre_decoder.sv`` lines 189 and 190), which the probe bench
covers (``mutants-probe-only``). The earlier runs of the session failed ``equiv`` and
``gatesim`` (the unproved match above), ``frozen`` (the 28 new clock sinks, now listed), ``lock``
(the case generator had been edited, now restored) and ``parasitics`` (new names with unescaped
brackets).

``signoff run signoff/nitre_ldpc_1200-eco.toml --release`` on the same database right after it
(1,380 s): ``SIGNOFF PASS nitre_ldpc_1200-eco: 31 passed; not applicable: antenna, levels,
faults``, with ``record`` 19 of 19 against the figures just recorded; the own rows of
``signoff/pending`` stayed in the file and nothing was refused.

Release 1.2 rebuilt this database from a fresh clone of 77b5229 (final DEF, netlist and SPEF
equal to the development checkout's) and passed sign-off on it with ``--record`` and at
``--release`` (``runs/release_1_2.rst``).
