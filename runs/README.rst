Runs
====

Each row is one run of the flow that decided something. Placed rows are timed at the slow
corner (SS, 0.63 V, 100 C) with the derates and uncertainty of the constraints, on placed wires
and ideal clocks, and their hold is the worst hold slack before any hold repair. Routed rows
carry the sign-off figures: setup at SS and hold at FF over both modes, on extracted wires and
the built tree. WNS and TNS are setup figures in ps for ``dec_clk`` and ``fab_clk``. Overflow is
the density overflow at the end of global placement, or the global-route overflow for routed
rows, DRC counts the router markers and the markers of the KLayout deck in its sampled windows,
area is the standard-cell area in um2 without taps, and cells counts standard cells without taps,
endcaps and fill. The two ECO rows on route 10 carry the layout program's own timing on
extracted wires, because no sign-off of them was run. The two rows of fa931cf are make signoff in a
fresh clone, on rebuilds whose DEF, netlist and GDS equal those of 218b5cb byte for byte (the GDS
without write times); every figure of both sign-off runs equals the 218b5cb release runs'.
The 1,200 MHz rows are full sign-off runs of ``signoff/nitre_ldpc_1200.toml``, timed at 833 ps
on the updated kit's raised RC; run 1 was in a copy of the development checkout before the
grade's outline was fixed, the others in fresh clones of the commit named. The e40cba6 and
f257f81 runs failed ``electrical`` on ports without a buffer. The "1200 trial" row is a
trial of per-class hold margins after global routing on the development checkout, with the
layout program's own timing at the end of the flow (no sign-off run); it was dropped.
The three 06a1879 rows are release 1.1: ``make signoff`` with ``--record`` and then ``make
release`` in one fresh clone, with equal figures in both runs of each configuration. The two "norm" trial rows are layout runs
in the development checkout that decided the normalization ECO's form: the normalizer behind the
index compare, timed on placement estimates (the patched synthesis's normalizer; it was moved
onto the min trackers), and the route of the touched nets with the grade's wires kept, stopped
with 374 router violations after 25 iterations (every net is now routed anew). The 11f11d0 row is the sign-off run of
``signoff/nitre_ldpc_1200-eco.toml`` with ``--record`` on the normalization ECO database that
``make norm-eco`` builds from that commit, in the development checkout. The four 77b5229 rows
are release 1.2: ``make signoff`` with ``--record`` and then ``make release`` in one fresh
clone, with equal figures in both runs of each configuration. The four rows of
``port_faults.rst`` are sign-off runs with ``--record``, one at a time, on the databases built
from the RTL that mends the port faults (the frozen one in the development checkout, the others
in a clone of the commit named); their overflow was not read. The four grade rows before them
are layout runs in the development checkout on that RTL, with the layout program's own timing at
the end of the route (no sign-off run): the first build (its clock report failed an SRAM), the
SRAM clock buffers sized again on the global route with a 17 ps global-route hold margin (another
SRAM failed), the resize on the extracted route added at 17 ps and at 20 ps
(``make hold-error-1200`` failed at 17 ps and passed at 20 ps, which took the normalization ECO
past 52.5% utilization). The two rows of ``norm_changes.rst`` are sign-off runs of
``signoff/nitre_ldpc_1200-eco.toml`` with ``--record`` in a clone of the commit named, with the
port-fault runs as an extra bench: on the database of 2b1b884 (its figures were replaced by the
next run's), and on the database rebuilt at cb02eae with the read-table entries spelled out. The four 6c73d73 rows are ``make signoff`` with ``--record`` in one fresh
clone (``fresh_signoff.rst``); each equals the sign-off run of its database above. The simulations behind the interface chapter's cycle, latency and stall statements
are recorded in ``interface_checks.rst``; they are RTL runs with no layout, so they have no row. The four 63e0a48 rows
are sign-off runs with ``--record``, one at a time, in a clone of that commit on the databases
built from the RTL of bdc630f in the development checkout (``reset_entry.rst``); their overflow
was not read. The four 5c5b63b rows are ``make release`` in that clone on the same
databases: SIGNOFF PASS at ``--release`` on each, every figure equal to its 63e0a48 row.

================== ==================== ====== ============= ===== ==== ======== ======= ====== ======
Run                Record               Stage  WNS dec / fab TNS   Hold Overflow DRC     Area   Cells
================== ==================== ====== ============= ===== ==== ======== ======= ====== ======
grid               grid.rst             grid   none          none  none none     not run none   none
6fbc20f first halo first_placement.rst  placed 113.4 / 255.0 0 / 0 -5.6 0.099    not run 10,223 71,883
6fbc20f            first_placement.rst  placed 55.3 / 297.3  0 / 0 -5.6 0.100    not run 10,246 72,129
6fbc20f seed 2     first_placement.rst  placed 67.1 / 257.7  0 / 0 -5.7 0.099    not run 10,218 71,572
6fbc20f seed 3     first_placement.rst  placed 59.5 / 313.7  0 / 0 -5.4 0.099    not run 10,256 72,157
6fbc20f kit RC     kit_update.rst       placed 48.2 / 293.9  0 / 0 -5.4 0.100    not run 10,246 72,129
6fbc20f kit trial  kit_update.rst       placed 54.4 / 305.2  0 / 0 -5.7 0.099    not run 10,863 78,034
6fbc20f 16 lanes   lanes.rst            placed 47.9 / 250.8  0 / 0 -5.6 0.100    not run 9,748  67,156
47602a8 route 6    first_route.rst      routed 103.2 / 132.9 0 / 0 16.6 0        0 / 314 10,982 81,779
47602a8 route 9    first_route.rst      routed 108.4 / 240.3 0 / 0 15.0 0        0 / 0   11,018 82,455
b6a3cc8 route 10   outline_route.rst    routed 50.3 (worst)  0 / 0 13.9 0        0 / 0   11,050 83,075
b6a3cc8 ECO trial  eco_trial.rst        routed 3.1 / 141.3   0 / 0 13.9 0        0 / n/a 11,832 93,236
b6a3cc8 ECO        eco_route.rst        routed 1.6 / 132.3   0 / 0 13.3 0        0 / n/a 11,792 93,259
ce5247f frozen     grid_outline.rst     routed 105.0 (worst) 0 / 0 14.5 3        0 / 0   11,022 82,319
3b2e534 ECO        release_run.rst      routed 62.6 (worst)  0 / 0 12.6 n/a      0 / 0   11,760 92,494
8ae7707 ECO D      eco_area.rst         routed 32.9 (worst)  0 / 0 1.5  n/a      0 / 0   11,425 86,815
218b5cb frozen     release_1_0.rst      routed 105.0 (worst) 0 / 0 14.5 n/a      0 / 0   11,022 82,319
218b5cb ECO        release_1_0.rst      routed 60.0 (worst)  0 / 0 7.4  n/a      0 / 0   11,408 86,529
fa931cf frozen     grade_settings.rst   routed 105.0 (worst) 0 / 0 14.5 n/a      0 / 0   11,022 82,319
fa931cf ECO        grade_settings.rst   routed 60.0 (worst)  0 / 0 7.4  n/a      0 / 0   11,408 86,529
1200 run 1         grade_first_pass.rst routed 50.3 (worst)  0 / 0 16.7 0        0 / 0   11,553 86,697
e40cba6 1200       grade_first_pass.rst routed 22.1 (worst)  0 / 0 9.6  0        0 / 0   11,091 79,702
f257f81 1200       grade_first_pass.rst routed 40.6 (worst)  0 / 0 8.0  0        0 / 0   11,080 79,647
80b585f 1200       grade_first_pass.rst routed 39.7 (worst)  0 / 0 8.2  0        0 / 0   11,095 79,876
1200 trial         grade_release.rst    routed 29.4 (flow)   n/a   9.9  n/a      not run n/a    80,228
09178f8 1200       grade_release.rst    routed 39.7 (worst)  0 / 0 8.2  0        0 / 0   11,095 79,876
c5a38fd frozen     release_1_1.rst      routed 105.0 (worst) 0 / 0 14.5 n/a      0 / 0   11,022 82,319
c5a38fd 1200       release_1_1.rst      routed 39.7 (worst)  0 / 0 8.2  0        0 / 0   11,095 79,876
06a1879 frozen     release_1_1.rst      routed 105.0 (worst) 0 / 0 14.5 n/a      0 / 0   11,022 82,319
06a1879 ECO        release_1_1.rst      routed 60.0 (worst)  0 / 0 7.4  n/a      0 / 0   11,408 86,529
06a1879 1200       release_1_1.rst      routed 39.7 (worst)  0 / 0 8.2  0        0 / 0   11,095 79,876
norm serial trial  grade_eco.rst        placed -520.1 worst  n/a   n/a  n/a      not run n/a    n/a
norm route trial   grade_eco.rst        routed not timed     n/a   n/a  n/a      374 / - n/a    n/a
11f11d0 1200 ECO   grade_eco.rst        routed 33.6 (worst)  0 / 0 8.3  0        0 / 0   11,300 82,572
77b5229 frozen     release_1_2.rst      routed 105.0 (worst) 0 / 0 14.5 n/a      0 / 0   11,022 82,319
77b5229 ECO        release_1_2.rst      routed 60.0 (worst)  0 / 0 7.4  n/a      0 / 0   11,408 86,529
77b5229 1200       release_1_2.rst      routed 39.7 (worst)  0 / 0 8.2  0        0 / 0   11,095 79,876
77b5229 1200 ECO   release_1_2.rst      routed 33.6 (worst)  0 / 0 8.3  0        0 / 0   11,300 82,572
75cac25 1200 flow  port_faults.rst      routed 41.5 (flow)   n/a   5.4  n/a      not run n/a    n/a
1200 GR sizing     port_faults.rst      routed 26.4 (flow)   n/a   6.6  n/a      not run n/a    n/a
1200 margin 17     port_faults.rst      routed 26.0 (flow)   n/a   6.4  n/a      not run n/a    n/a
1200 margin 20     port_faults.rst      routed 25.7 (flow)   n/a   7.1  n/a      not run n/a    n/a
fbec1be frozen     port_faults.rst      routed 79.7 (worst)  0 / 0 11.0 n/a      0 / 0   10,983 82,949
4cab2a3 ECO        port_faults.rst      routed 33.4 (worst)  0 / 0 6.7  n/a      0 / 0   11,315 85,797
2b1b884 1200       port_faults.rst      routed 39.0 (worst)  0 / 0 7.1  n/a      0 / 0   11,092 80,314
2b1b884 1200 ECO   port_faults.rst      routed 29.9 (worst)  0 / 0 6.5  n/a      0 / 0   11,311 83,211
447d401 1200 ECO   norm_changes.rst     routed 29.9 (worst)  0 / 0 6.5  n/a      0 / 0   11,311 83,211
cb02eae 1200 ECO   norm_changes.rst     routed 26.8 (worst)  0 / 0 9.0  n/a      0 / 0   11,310 83,151
6c73d73 frozen     fresh_signoff.rst    routed 79.7 (worst)  0 / 0 11.0 n/a      0 / 0   10,983 82,949
6c73d73 ECO        fresh_signoff.rst    routed 33.4 (worst)  0 / 0 6.7  n/a      0 / 0   11,315 85,797
6c73d73 1200       fresh_signoff.rst    routed 39.0 (worst)  0 / 0 7.1  n/a      0 / 0   11,092 80,314
6c73d73 1200 ECO   fresh_signoff.rst    routed 26.8 (worst)  0 / 0 9.0  n/a      0 / 0   11,310 83,151
63e0a48 frozen     reset_entry.rst      routed 77.0 (worst)  0 / 0 15.1 n/a      0 / 0   11,029 83,027
63e0a48 ECO        reset_entry.rst      routed 46.6 (worst)  0 / 0 8.4  n/a      0 / 0   11,381 86,366
63e0a48 1200       reset_entry.rst      routed 45.8 (worst)  0 / 0 11.7 n/a      0 / 0   11,132 79,994
63e0a48 1200 ECO   reset_entry.rst      routed 29.7 (worst)  0 / 0 10.8 n/a      0 / 0   11,322 82,450
5c5b63b frozen     reset_entry.rst      routed 77.0 (worst)  0 / 0 15.1 n/a      0 / 0   11,029 83,027
5c5b63b ECO        reset_entry.rst      routed 46.6 (worst)  0 / 0 8.4  n/a      0 / 0   11,381 86,366
5c5b63b 1200       reset_entry.rst      routed 45.8 (worst)  0 / 0 11.7 n/a      0 / 0   11,132 79,994
5c5b63b 1200 ECO   reset_entry.rst      routed 29.7 (worst)  0 / 0 10.8 n/a      0 / 0   11,322 82,450
================== ==================== ====== ============= ===== ==== ======== ======= ====== ======
