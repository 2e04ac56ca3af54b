First placement
===============

The RTL of commit 6fbc20f (32 lanes) was taken through synthesis, floorplan, grid, scan
swap, global placement, scan stitch, repair, detailed placement and setup repair. Timing
is at SS, 0.63 V, 100 C with 5 % derates (10 % on the SRAMs), the setup uncertainty of
each clock, placed wires and ideal clocks.

Cell counts
-----------

================================== ============ ===================
Figure                             Synthesis    Placed
================================== ============ ===================
Cells (without taps)               66,912       72,129
Registers                          15,109       15,109
Buffers and inverters                           14,765
Taps and endcaps                                8,062
Standard-cell area (um2)           8,426        10,246
SLVT / LVT / RVT share of cells                 5.8 / 15.7 / 78.6 %
================================== ============ ===================

The placed count has no clock tree and no hold buffers yet. At 72,129 cells before the
tree the block is far above the 50,000 that the plan sets for choosing ``LANES``, and the
lane-count record shows that 16 lanes would take only 7 % off it.

Outline
-------

Synthesis area with the scan swap (9,838 um2) grown by 16 %, 8,062 taps and 16,559 um2 of
macros over 52 % gives a core of 290.736 x 192.240 um in a die of 295.056 x 196.560 um (3:2).
The placed design fills 48.9 % by the plan's measure (cells, taps and macros over the core
less the keep-out) and 48.4 % over the whole core, which leaves 3.1 points for the tree,
hold and routing repair.

Timing
------

===== ============= ============= ============ ========
Mode  WNS dec_clk   WNS fab_clk   TNS          Hold
===== ============= ============= ============ ========
func  +55.3 ps      +297.3 ps     0 / 0        -5.6 ps
shift +5611.8 ps    +5509.2 ps    0 / 0        -5.6 ps
===== ============= ============= ============ ========

The five worst functional paths of ``dec_clk``, with names under ``u_decoder.u_core``:

======= ========================================== ====================================
Slack   Startpoint                                 Endpoint
======= ========================================== ====================================
55.3    ``u_write_path.q[40]``                     ``u_write_path.sum[50]``
55.8    ``u_check_state.r_new[230]``               ``u_write_path.sum[414]``
59.8    ``u_write_path.q[40]``                     ``u_write_path.sum[51]``
61.6    ``u_check_state.r_new[20]``                ``u_write_path.sum[36]``
61.8    ``u_write_path.q[40]``                     ``u_write_path.sum[49]``
======= ========================================== ====================================

All five are the write-back sum Q + R_new of the write path. The next units are the lane
array (64.3 ps, the select of the old check message from the layer sequencer), the
popcounts of the finish pass (85.1 ps) and the layer sequencer (86.3 ps). On ``fab_clk`` the
worst paths run from ``m_axis_tready`` into the output skid buffer (+297.3 ps). Both clocks
meet the targets of -50 ps and -62 ps with room.

Placement noise
---------------

The same netlist and floorplan placed with three seeds of the global placer gave 55.3,
67.1 and 59.5 ps on ``dec_clk`` and 297.3, 257.7 and 313.7 ps on ``fab_clk``, and the
limiting unit moved between the write path, the table update of the finish pass and the
lane array. An earlier run of seed 1 with the first macro grid halo (see the grid record)
gave 113.4 ps with the lane array limiting. Slack differences under about 60 ps between
two placements of this block therefore say little on their own.

Checks
------

The flow checks (constraint queries, exceptions, unconstrained endpoints, macros,
supplies), the floorplan check, the equivalence of the stitched netlist with the RTL and
the early sign-off passed on this placement. The early sign-off ran with the scan ports
and the shift-mode interface ports given port budgets in its configuration, which the
committed sign-off configuration does not have yet. Hold is not repaired before the
clock tree, so the -5.6 ps above is expected.

.. image:: placement_6fbc20f.png
