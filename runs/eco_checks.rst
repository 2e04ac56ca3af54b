ECO checks
==========

The kit update is taken as an ECO on the frozen routed layout, with the RTL and the frozen
flow unchanged. The customer's limit is that no banned cell remains and that no more than 15 %
of the frozen design's standard cells are added, removed, resized or moved beyond the
replacement of the banned cells, with macros, pins and outline fixed. The project checks this
and reruns its own sign-off checks on the ECO layout with ``make eco-checks`` (``eco/checks.mk``).
The sign-off command checks the ECO layout with its own configuration, ``nitre_ldpc-eco``.

Checks
------

Each check reads the ECO's final layout (``ECO_FINAL``, ``build/eco/final/nitre_ldpc`` by
default) and, where it compares, the frozen one (``FROZEN_FINAL``,
``$(FLOW_BUILD)/final/nitre_ldpc``). The banned list is ``dont_use.txt`` of the updated kit
(``make kit``). Standard cells are counted without taps, endcaps, fill and decap, by the class
of their LEF macro. The frozen design has 83,075 such cells, 37,500 of them banned.

==================== ======================================= ==========================================
Target               Reads                                   Fails on
==================== ======================================= ==========================================
``eco-banned``       ECO netlist and DEF, banned list        any instance of a banned cell, a file that
                                                             is missing or cannot be parsed
``eco-changes``      frozen and ECO DEF (outline,            other changes above 15 % of the frozen
                     COMPONENTS, PINS), ``replaced.txt``,    standard cells, a macro that moved, turned,
                     banned list, the kit's LEFs             changed master or status, an outline or pin
                                                             difference, a replacement record that
                                                             disagrees with either layout
``eco-floorplan``    ECO DEF, frozen scan_kept.txt           the floorplan and scan checks of the
                                                             routed design, with utilization within
                                                             half a point of 52 % by the
                                                             specification's measure
``eco-scan-shift``   ECO netlist, frozen scan_chains.txt     any of the nine chains not shifting
``eco-clock-report`` ECO DEF and SPEF, at SS and FF          a clock without a tree, or no latency
``eco-slvt-share``   ECO netlist (``make slvt-share``)       SLVT above 28 % of the cells
``four-state``       RTL and the four-state bench            a control output unknown after reset
==================== ======================================= ==========================================

The change report compares each frozen standard cell by name, master, place and orientation.
A banned instance and the cells that replace it, as listed in ``replaced.txt``, are counted
apart, and a replacement cell counts as a replacement wherever it was placed afterwards. A
replacement cell whose master no longer matches the record is listed as resized after the swap
and still counts as a replacement. Every other frozen cell that vanished, changed master or
moved, and every new cell that is not a replacement, counts against the limit, each cell once.
A banned instance that changed without a line in ``replaced.txt``, a line for a cell that is not
banned, and a replacement that is missing from the ECO layout make the report fail. A banned
instance left in place is counted and listed, and ``eco-banned`` fails on it. The report is
written to ``ECO_CHANGE_REPORT`` (``build/eco/change_report.txt`` by default) as a hand-off view
with the counts by class, the area by replaced master and the lists of changed cells.

The four-state check simulates the RTL (``rtl/*.sv`` with the four-state bench), not a netlist.
The ECO leaves the RTL as it is, so the result is the frozen design's and says nothing of the
ECO netlist.

Bad inputs
----------

``make eco-checks-test`` runs every ECO check on its bad input and looks for the failure it
must print. The copies are written under ``build/eco_checks/test`` by
``tests/cases/eco/make_defs.py``.

=============== ================================================ =============================================
Check           Bad input                                        Failure seen
=============== ================================================ =============================================
eco-banned      the frozen netlist                               ``83084 instances, 37500 banned``
eco-banned      a netlist that does not exist                    ``FAIL [Errno 2] No such file``
eco-changes     the small pair in ``tests/cases/eco``, 5 of 20   ``FAIL 5 other standard cells changed,
                cells changed beside 3 replacements              25.00% of 20, over the 15% limit``
eco-changes     the frozen DEF with 13,292 cells moved by        ``FAIL 13,292 other standard cells changed,
                0.216 um                                         16.00% of 83,075, over the 15% limit``
eco-changes     a copy of the ECO DEF with ``u_bins0.u_ram``     ``FAIL macro u_decoder.u_bins0.u_ram moved``
                2.16 um up and ``u_bins1.u_ram`` mirrored        and ``turned from FN to N``
=============== ================================================ =============================================

The small pair holds one of each class: an in-place swap, a full adder split into three cells
of which one was resized later, a replacement that moved, a banned cell left in place, and one
added, one removed, one resized, one moved and one turned cell. The test checks each count, and
that the same pair passes with a limit of 25 %. A good copy of the frozen layout with 300 xp33
cells swapped to an allowed size of the same width and 50 cells moved passes (0.06 %).
The floorplan, scan shift, clock report and SLVT checks keep their own bad-input tests on the
frozen flow (``check-floorplan-test``, ``scan-shift-test``, ``clock-report-test``,
``slvt-share-test``), which were not repeated on the ECO layout.

Commands::

   make eco-checks
   make eco-checks-test
   make eco-checks ECO_FINAL=DIR/final/nitre_ldpc FROZEN_FINAL=START/nitre_ldpc

``ECO_REPLACED`` and ``ECO_CHANGE_REPORT`` follow ``ECO_FINAL`` (its folder's parent), and
``ECO_SCAN_CHAINS``, ``ECO_SCAN_KEPT`` and ``ECO_LIMIT`` can be set as well.

Runs on the ECO layouts
-----------------------

The checks were run at commit 306707e by ``make eco-checks`` and ``make eco-checks-test`` on a
copy of the ECO's trial layout, in which every banned cell is replaced and the design routed
without repair, and by ``make eco-checks`` on the ECO's final layout of the same day, after
repair. Both start from route 10, and the frozen layout was route 10 in both runs. The frozen
flow's folder was being rebuilt at another outline at the time, so ``FROZEN_FINAL`` and the scan
files pointed at a saved copy of route 10. The four-state check was run in the first run only.

=============================== ======================= ======================= ==========
Check                           Trial                   Final                   Result
=============================== ======================= ======================= ==========
Banned instances                0 of 93,236 cells       0 of 93,259 cells       pass
Banned cells replaced           37,500 by 47,661 cells  37,500 by 47,653 cells  pass
Replacements resized later      0                       81                      pass
Other changes                   0 (0.00 %)              2,438 (2.93 %)          pass
Added, removed, resized, moved  0, 0, 0, 0              31, 0, 2,407, 4         pass
Macros, outline, pins           no difference           no difference           pass
Standard-cell area (um2)        11,832.2                11,791.9                no limit
Utilization, plan's measure     53.4 %                  53.4 %                  fail
SLVT share                      3.7 % of the cells      3.7 % of the cells      pass
Scan shift                      all 9 chains            all 9 chains            pass
Clock tree, dec_clk skew at SS  135.6 ps                135.8 ps                pass
Four-state reset (RTL)          no unknown output       not run                 pass
=============================== ======================= ======================= ==========

Lines of the trial's floorplan check and change report:

.. code-block:: text

   utilization 53.4 % by the plan's measure, 52.8 % over the whole core; cells 12062.8 um2, macros 16558.5 um2, core 54195.6 um2
   FAIL routed utilization 53.4 % misses the 52 % target
   OAI22xp33_ASAP7_75t_R   10,667    933.149     10,667    933.149  OAI22xp5_ASAP7_75t_R 10667
   FAx1_ASAP7_75t_R         1,256    256.375      3,747    437.662  XNOR2xp5_ASAP7_75t_R 1256, XOR2xp5_ASAP7_75t_R 1256, ...
   Total                   37,500  3,127.177     47,661  3,909.569  +782.392 um2

The replacement adds 782 um2 in the outline of route 10 (742 um2 after repair), which takes
the utilization from 52.0 % to 53.4 % and out of the half-point window around the 52 % target.
The ECO therefore needs the frozen design at an outline that reads near the lower edge of the
window (51.5 %), as the die-area goal of the limits foresees. The repair of the final layout
resized 2,407 other cells and added 31, well inside the 15 % limit. Timing was not judged by
these checks.

Sign-off configuration
----------------------

``signoff/nitre_ldpc-eco.toml`` includes the locked limits and ``signoff/nitre_ldpc.common.toml``,
which holds the design, modes, macros, inserted scan, port budgets, crossings and power of the
block. Its ``[files]`` point at ``build/eco/final``. Because the ECO changes no function,
``files.synth`` stays the frozen synthesized netlist, so that ``equiv`` compares the netlist of
the ECO layout with it register by register in functional mode (``scan_en`` held at 0, the scan
outputs not compared), and ``rtl`` compares the same netlist with the RTL. The corners SS, TT
and FF extract with the raised rules of the updated kit. ``[frozen]`` compares the ECO layout
with ``build/flow/final/nitre_ldpc.def`` and keeps ports, pins, outline and clock tree, because
none of the frozen tree's cells (1,171 clock nets, buffers, clock gates and sinks) is banned.
Placement, netlist and logic are not kept, since the replacement changes them by design.

``signoff validate`` accepts the configuration, and ``--only lock`` passes. With the ECO files
absent, ``--only frozen,goals`` fails with ``files.def: there is no file
build/eco/final/nitre_ldpc.def``, and the goals fail because that run measures no figures.
On the copy of the ECO trial, with the start pointed at the saved route 10, ``--only frozen``
passed its four items (ports, pins, outline and clock tree, 0 changes each, 253 s). Its figures
count the replacement with the rest and agree with the change report:

======================= ================= ==================================================
Sign-off figure         Value             In the change report
======================= ================= ==================================================
``cells_resized``       37,500            banned instances whose name stays on a new master
``cells_added``         10,161            the further cells of split replacements (47,661)
``cells_moved``         4,077             replacement cells placed away from the banned cell
``cells_removed``       0                 none
======================= ================= ==================================================

A copy whose files point at the frozen layout itself is refused (``frozen.start is the final
layout itself``), so that case cannot pass trivially.
