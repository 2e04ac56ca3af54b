RTL freeze
==========

The RTL is frozen at commit 47602a8 (32 lanes). From here on an RTL change needs a reason
from a report, a review finding or a failing test, and coverage runs in CI with the bench
and the mutants.

The frozen RTL passed the full sign-off on route 9 (First route): all nine bench runs,
coverage of 98.7 % of lines and 98.4 % of branches, mutants 28 of 30 over all modules and
17 of 20 in control logic, equivalence of the final netlist with the synthesized one and
with the RTL, and gate-level simulation of both netlists.

Outline
-------

================================== =================== ===================
Figure                             Route 9             Freeze (route 10)
================================== =================== ===================
Die (um)                           295.056 x 196.560   289.440 x 194.400
Core (um)                          290.736 x 192.240   285.120 x 190.080
Utilization, plan's measure        50.3 %              52.0 %
Utilization over the whole core    49.8 %              51.4 %
================================== =================== ===================

The freeze outline is sized at the growth of 13 % measured on route 9, and route 10 (Route at
the freeze outline) measured it.
