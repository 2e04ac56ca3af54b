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

At 16 lanes each circulant takes four cycles and the iteration bound becomes
16 x (136 + 12) = 2,368 cycles, which the requirements allow for that lane count. The
16-lane run is a trial only, timed at placement like the others, and its worst paths
(the table update of the finish pass at +47.9 ps and the old-message select of the lanes
at +51.5 ps) lie within the seed-to-seed noise of the 32-lane runs.

Decision
--------

``LANES`` stays at 32, as a trade of cells against decode rate. Sixteen lanes save 7% of
the cells and halve the decode rate. At the workload's 2,101 cycles a codeword (route 10
bench), one 32-lane decoder returns 1 KB every 2.1 us, about 0.49 GB/s, so four decoders
match one 2,000 MT/s byte-wide flash channel and the controller's thirty-two match the
15.75 GB/s of a PCIe Gen5 x4 link. With 16 lanes eight decoders a channel would be
needed for the same rate, which costs far more than the 7% saved in each. The planned
size in the specification is corrected to the routed count of the frozen design, about
83,000 placed cells (83,075 in route 10).
