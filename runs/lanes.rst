Lane count
==========

The plan sets ``LANES`` to 32 or 16, whichever comes nearer 50,000 placed instances. The
RTL of commit 6fbc20f was taken through the same flow with the top parameter ``LANES`` at
16 (``FLOW_PARAMETERS=LANES=16``) beside the 32-lane run of the first-placement record.

================================== ============== ==============
Figure                             32 lanes       16 lanes
================================== ============== ==============
Synthesized cells                  66,912         62,868
Registers                          15,109         14,712
Placed cells (without taps)        72,129         67,156
Taps and endcaps                   8,062          7,906
Standard-cell area placed (um2)    10,246         9,748
Core (um)                          290.7 x 192.2  287.3 x 190.1
Utilization, plan's measure        48.9 %         49.2 %
WNS ``dec_clk`` / ``fab_clk`` (ps) +55.3 / +297.3 +47.9 / +250.8
================================== ============== ==============

Halving the lanes takes only 4,973 placed cells (7 %) off the block. The lane array
itself loses 208 registers (2,400 to 2,192) and the check-node state 240 (2,480 to
2,240). The 512-bit write path (2,048 registers), the finish pass (1,675), the layer
sequencer, the syndrome state and the three crossing FIFOs do not depend on the lane
count, and they hold most of the registers. Neither setting comes near 50,000 placed
cells, and both stay well under the locked ceiling of 100,000. The clock tree and hold
repair are still to come on top of both counts.

At 16 lanes the iteration bound rises to 16 x (136 + 12) = 2,368 cycles against the
1,250 required, for a saving of 7 % in cells, so the count alone gives no reason to drop
to 16 lanes. The 16-lane run is a trial only, timed at placement like the others, and its
worst paths (the table update of the finish pass at +47.9 ps and the old-message select
of the lanes at +51.5 ps) lie within the seed-to-seed noise of the 32-lane runs.

Decision
--------

``LANES`` stays at 32. Sixteen lanes would come nearer the plan's 50,000 cells by only
5,000, and would break the locked iteration and throughput goals (1,250 cycles an
iteration and 2,750 a two-iteration hard read), which the 32-lane RTL meets with 1,162
and 2,101 in the bench. The cell count of about 72,000 before the tree is recorded as a
miss of the plan's estimate, not of a limit.
