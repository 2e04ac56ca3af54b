ECO route
=========

``make eco ECO_START=build/eco_dev_start`` took the reproduction of route 10 through the whole
kit-update ECO: swap, repair, a full route of every signal net, fill, extraction with the
raised rules and GDS, in about 4 minutes of stages on 4 threads (swap 47 s, repair 58 s, route
43 s, finish 14 s, GDS 28 s, timing 20 s). The figures are those of commit 5ed1b68 and were made again, unchanged, by commit ed8fe98. Timing is
the layout program's own on the extracted wires, setup at SS and hold at FF, one corner a
session, in both modes.

The repair had little to mend. On global-route estimates four endpoints missed setup by up to
28.9 ps, which 23 cell changes repaired, and hold repair added 9 buffers where the estimate
left less than the 5 ps margin. After the route the extracted setup slack is +1.6 ps on the
sequencer's read index (``u_sequencer.read_index[2]`` to ``read_column[5]``), hold +13.3 ps
into the check-node state RAM, and no slew, load or fanout limit is broken. The repair after
routing found nothing to do.

Area is the open finding. The replacements add 783.5 um2 (see the replacement table in the
ECO's description), and the frozen route already filled 52.0 % of the core less the keep-out.
The repair therefore downsized every cell with more than 150 ps of setup slack by one size
where the kit has a smaller cell of the same function. That recovered only 42.1 um2 for 2,382
resized cells (mostly ``INVx2`` to ``INVx1``, ``INVx3`` to ``INVx2`` and ``BUFx3`` to ``BUFx2``), because most large buffers are on the clock tree or on paths with less slack.
The ECO ends at 53.35 %, 456.5 um2 over the 52.5 % limit.

============================================ ===================== =====================
Figure                                       Frozen, raised RC     ECO
============================================ ===================== =====================
Setup SS, func, ``dec_clk`` worst / TNS      +32.4 ps / 0          +1.6 ps / 0
Setup SS, func, ``fab_clk`` worst / TNS      +188.3 ps / 0         +132.3 ps / 0
Setup SS, shift, worst / TNS                 +249.9 ps / 0         +309.3 ps / 0
Hold FF, func and shift                      +16.5 ps              +13.3 ps
Slew, load, fanout violations                0                     0
Router markers                               0                     0
Banned instances                             37,500                0
Cells (no taps or fill)                      83,075                93,259
Cell area without taps                       11,049.8 um2          11,791.9 um2
Utilization, plan's measure                  52.0 %                53.35 %
Power (TT, workload)                         91.7 mW (route 10)    93.1 mW
Static IR drop VDD / VSS                     2.95 % (route 10)     2.997 % / 2.371 %
============================================ ===================== =====================

Changed instances:

================================================ =========== ================
Class                                            Instances   Cells after
================================================ =========== ================
Banned, new master of the same footprint         24,112      24,112
Banned, one cell with tied pins                  5,132       5,132
Banned, split into two cells                     6,351       12,702
Banned, split into three cells                   1,905       5,715
Other cells added (repair buffers)               23
Other cells removed                              0
Other cells resized one size down                2,382
Other cells resized up or to another threshold   25
Other cells moved                                0
Changes beyond the replacements                  2,430       2.93 % of 83,075
================================================ =========== ================

The tied-pin replacements are the ``NOR2``, ``NAND3`` and ``NOR3`` cells.

.. code-block:: text

   banned instances 0
   utilization 53.35 % (cells and taps 12022.5 um2, macros 16558.5 um2, core less keep-out 53570.6 um2), 456.5 um2 above the 52.5 % limit
   changes beyond replacements: 2430 of 83075 (2.93 %, limit 15 %): added 23, removed 0, resized 2407, moved 0
   repair: 2426 cells downsized for 42.1 um2
   setup dec_clk func wns 1.6 tns 0.0 failing 0
   hold dec_clk func wns 13.3 tns 0.0 failing 0
   finish_route: 0 markers left
   PASS  power        4 of 4 items passed
   drop/VDD: 2.997 % (at most 3), 21 mV at hold24950 (160.704, 26.19)
   drop/VSS: 2.3713 % (at most 3), 16.6 mV at u_fabric.u_input.u_skid.out_data[42]$_DFFE_PP_ (3.321, 126.9)

Power and drop come from ``make eco-power ECO_SIGNOFF_REV=98fc4e6``, whose scratch
configuration takes the feed points that match the frozen grid (the working copy's follow the
rebuilt grid and lie on no wire of this one). It keeps the old kit's extraction. The drop on
VDD passes by 0.003 points, where the trial, before the downsizing, missed by as much.

The layout program read the frozen route at +41.8 ps on its own parasitics with the old
rules, where sign-off read +50.3 ps, so its figures here may well be pessimistic. That is one
comparison, not a calibration.

The final netlist is proven equal to the frozen one, register by register
(``make eco-final-equivalence``, 5.2 s).

Failed or unchecked:

- Utilization is 53.35 %, over the 52.5 % limit, and cannot come under it in this outline by
  downsizing. The frozen layout has to be laid out at about 51.0 % or less for the ECO to fit.
- The setup margin of +1.6 ps is the layout program's extraction with the raised rules, not
  sign-off's. The ECO's sign-off configuration and change report were not run here.
- The drop passes by 0.003 points on the frozen grid and with the old kit's extraction.
- Sign-off's routing, DRC and LVS checks, the scan shift simulation of the final netlist and
  the clock report were not run on the ECO database.
