First placement
===============

The RTL of commit 6fbc20f (32 lanes) was taken through synthesis, floorplan, grid, scan
swap, global placement, scan stitch, repair, detailed placement and setup repair. Timing
is at SS, 0.63 V, 100 C with 5 % derates (10 % on the SRAMs), the setup uncertainty of
each clock, placed wires and ideal clocks.

Cell counts
-----------

================================== ============ ===========
Figure                             Synthesis    Placed
================================== ============ ===========
Cells (without taps)               66,912       71,883
Registers                          15,109       15,109
Buffers and inverters                           15,023
Taps and endcaps                                8,062
Standard-cell area (um2)           8,426        10,223
SLVT / LVT / RVT share of cells                 2.9 / 11.4 / 85.8 %
================================== ============ ===========

The placed count has no clock tree and no hold buffers yet. At 71,883 cells before the
tree the block is far above the 50,000 that the plan sets for choosing ``LANES``. The
registers of the lane array (2,656), the check-node state (2,480) and the write path
(2,048) scale with the lane count, so 16 lanes is the setting that comes nearest.

Outline
-------

Synthesis area with the scan swap (9,838 um2) grown by 16 %, 8,062 taps and 16,559 um2 of
macros over 52 % gives a core of 290.736 x 192.240 um in a die of 295.056 x 196.560 um (3:2).
The placed design fills 48.9 % by the plan's measure (cells, taps and macros over the core
less the keep-out) and 48.3 % over the whole core, which leaves 3.1 points for the tree,
hold and routing repair.

Timing
------

===== ============= ============= ============ ========
Mode  WNS dec_clk   WNS fab_clk   TNS          Hold
===== ============= ============= ============ ========
func  +113.4 ps     +255.0 ps     0 / 0        -5.6 ps
shift +5615.7 ps    +5493.1 ps    0 / 0        -5.6 ps
===== ============= ============= ============ ========

The five worst functional paths of ``dec_clk``:

======= ====================================================== ====================================================== ===================
Slack   Startpoint                                             Endpoint                                               Unit
======= ====================================================== ====================================================== ===================
113.4   ``u_core.u_sequencer.old_group``                       ``u_core.u_lanes.g_lane[15].u_lane.r_old[3]``          lane array
127.0   ``u_core.u_sequencer.old_position[5]``                 ``u_core.u_lanes.g_lane[26].u_lane.r_old[3]``          lane array
127.4   ``u_core.u_sequencer.old_position[5]``                 ``u_core.u_lanes.g_lane[11].u_lane.r_old[3]``          lane array
130.6   ``u_core.u_sequencer.old_group``                       ``u_core.u_lanes.g_lane[14].u_lane.r_old[1]``          lane array
132.7   ``u_finish.u_counter.g_class[3].group_count[4][1]``    ``u_finish.u_counter.g_class[3].column_count[5]``      statistics
======= ====================================================== ====================================================== ===================

Names are under ``u_decoder``. The select of the old check message fans out from the
layer sequencer to every lane, and the popcount of the finish pass follows. On
``fab_clk`` the worst path runs from ``u_fab_reset_sync.stage2`` to
``u_fabric.u_input.discard`` (+255.0 ps), then ``sr_ready`` into
``u_fabric.u_request.out_data`` (+265.0 ps). Both clocks meet the targets of -50 ps and
-62 ps with room.

Checks
------

The flow checks (constraint queries, exceptions, unconstrained endpoints, macros,
supplies), the floorplan check, the equivalence of the stitched netlist with the RTL and
the early sign-off passed on this placement. Hold is not repaired before the clock tree,
so the -5.6 ps above is expected.

.. image:: placement_6fbc20f.png
