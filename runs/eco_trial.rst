ECO trial
=========

The trial takes the swapped database of the kit-update ECO through routing, extraction and
timing without any repair, to show what the replacements alone cost. It starts from the
reproduction of route 10 (83,075 cells, 37,500 of them banned) and was made by
``make eco-trial eco-trial-signoff ECO_START=build/eco_dev_start`` on the scripts of commit
2579e92. Every signal net was routed anew. Timing is the layout program's own, on wires
extracted with the raised rules of the updated kit: setup at SS and hold at FF, one corner a
session, in both modes with ``scan_en`` held by the modes' constraints.

The first trial, on an uncommitted state of the swap without the chain check below, replaced
each banned cell by its least-area form, with inputs matched to pins by their slack on the
frozen wires. It missed setup by 187.7 ps on five endpoints. The layer sequencer's free-entry
search (``u_sequencer.free_entries[63]`` to ``free_first[0]``) runs through a chain of about
twenty ``A2O1A1I``, ``AOI321`` and ``OAI321`` cells, and each split put the chain input on the
slow side of an AND or AO cell. Every cell of the chain had 198 ps of slack alone, so no single
choice looked critical. The swap now times its result on placement estimates and moves each
replacement whose output has less than 15 ps to the form that keeps its most critical input in
the inverting stage. Forms of that kind were added for ``A2O1A1I``, ``O2A1O1I``, ``AOI31``,
``OAI31``, ``AOI311``, ``OAI311``, ``AOI321``, ``OAI321``, ``AOI322`` and ``OAI322``. In the
trial below, 63 replacements were checked again and 27 took a larger form. The swapped netlist
is proven equal to the frozen one, register by register (``make eco-equivalence``, 6.6 s).

==================================== ============================ =============================
Figure                               Frozen, raised RC            Trial
==================================== ============================ =============================
Setup SS, func, ``dec_clk`` / TNS    +32.4 ps / 0                 +3.1 ps / 0
Setup SS, func, ``fab_clk`` / TNS    +188.3 ps / 0                +141.3 ps / 0
Setup SS, shift, worst / TNS         +249.9 ps / 0                +317.5 ps / 0
Hold FF, both modes                  +16.5 ps                     +13.9 ps
Slew, load, fanout violations        0                            9 pins of one net
Router markers                       0                            0
Cells                                83,075                       93,236
Cell area without taps               11,049.8 um2                 11,832.2 um2
Utilization, plan's measure          52.0 %                       53.43 %
Banned instances                     37,500                       0
Power (TT, workload)                 91.7 mW (route 10)           93.2 mW
Static IR drop VDD / VSS             2.95 % (route 10)            3.003 % / 2.37 %
==================================== ============================ =============================

The frozen column times the frozen routed database with the same script and raised rules. Its
power and drop are the sign-off figures of route 10 with the old kit.

Failing paths by class, first trial and trial:

============================================ ============================ ==================
Class                                        First trial                  Trial
============================================ ============================ ==================
Write-back adder                             0                            0
One-cycle min tracker                        2 endpoints, worst -19.0 ps  0
Layer loop (sequencer free-entry search)     3 endpoints, worst -187.7 ps 0
512-bit rotate and its return                0                            0
Statistics popcounts                         0                            0
East-edge outputs under the keep-out         0                            0
Hold at FF                                   0                            0
============================================ ============================ ==================

The worst setup path of the trial is ``u_sequencer.read_index[2]`` to
``u_sequencer.read_column[5]`` (+3.1 ps). The write-back sum, worst on the frozen database,
keeps 24 ps more. The slew misses are on one net whose loads include two NOR replacements with
both A pins on the net (325.7 ps against the 320 ps limit).

.. code-block:: text

   setup dec_clk func wns 3.1 tns 0.0 failing 0
   setup fab_clk func wns 141.3 tns 0.0 failing 0
   hold dec_clk func wns 13.9 tns 0.0 failing 0
   PASS  power        4 of 4 items passed, 610 s
   FAIL  ir           1 of 2 items passed, 1120 s
           fail drop/VDD: 3.0026 % (at most 3), 21 mV at hold24950 (160.704, 26.19)
   drop/VSS: 2.3726 % (at most 3), 16.6 mV at _076325_ (2.511, 126.9)
   utilization 53.43 % (cells and taps 12062.8 um2, macros 16558.5 um2, core less keep-out 53570.6 um2)

Power and drop come from ``signoff run --only power,ir`` on a scratch copy of the sign-off
configuration whose files are the trial's DEF and GDS and the frozen synthesis netlist. That
copy keeps the old kit's extraction, since the ECO's own sign-off configuration was not yet
written. The drop on VDD misses the 3 % limit by 0.003 points. It rose from 2.95 % with the
1.5 mW that the replaced cells draw more, on the frozen grid.

Not checked in the trial: sign-off's own timing, limits, routing, DRC and LVS, the change
report and the frozen-layout check of the ECO's sign-off configuration, and the scan shift
simulation of the swapped netlist (its equivalence covers the scan paths, since ``scan_en`` is
free in the proof). The trial is over the 52.5 % utilization limit by 496.7 um2.
