Power grid
==========

The grid of the plan has rails on M1 and M2, M5 straps over the macros only, and the M8
and M9 mesh. With the rails joined to the M9 straps by via stacks, the grid builder
stopped on an early floorplan that held the nine macros in their columns, before the RTL
was in:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (157.4640, 132.2910) - (227.6640, 136.6290) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (198.0720, 2.6910) - (227.6640, 7.0290) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

There were 152 such channels, each a band of rows between two M8 straps. The grid builder
takes the first strap layer above the rails as the one that must cross them, and M8 runs
horizontally like the rails, so no band ever had a strap over it. Defining the M9 straps
ahead of the M8 straps gave the same channels.

The fix adds M5 straps of 0.12 um at a pitch of 10.8 um over the whole core, joined to the
rails and to the M8 mesh (cut pitch 0.078 um through V6), beside the M5 grid of 2.16 um over
each macro. The straps take about 4 % of the M5 tracks. The grid builder keeps them out of
the routing blockage of the keep-out, so only M8 and M9 pass over it, which the floorplan
check confirms.

=================================== ============= ================
Figure                              Rails to M9   M5 core straps
=================================== ============= ================
Grid built                          no (PDN-0179) yes
Unjoined rail pieces                152 channels  1 (PDN-0257)
``check_power_grid`` VDD and VSS    not reached   connected
=================================== ============= ================

The one rail left without a via up lay just above ``u_cns_ram``, where the macro grid's
halo equalled the row halo and cut the core straps at the first row. The macro grid halo
is now half the row halo (0.54 um).

Static IR drop and the via spacing rules above M6 are judged only at sign-off and have
not been run.
