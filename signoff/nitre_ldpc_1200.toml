# The 1,200 MHz speed grade: the frozen RTL on the updated kit from synthesis on. It has no layout
# yet, so only the checks that need none can run (lock, design, bench, and those of the RTL).
include = ["signoff/nitre_ldpc_1200.limits.toml", "signoff/nitre_ldpc.common.toml"]

# the grade's design description: dec_clk at 0.833 ns, fab_clk at 1.25 ns, the bench's fabric
# period as its define
design = "designs/nitre_ldpc_1200.json"

# The constraints derive every clock, crossing and reset bound from these variables, in ps: the
# functional periods of both clocks and the specification's limit on any crossing or reset bound.
# The bounds become 666 ps from dec_clk, 800 ps from fab_clk and 800 ps for the resets.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { DEC_PERIOD_PS = "833", FAB_PERIOD_PS = "1250", CROSSING_LIMIT_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { DEC_PERIOD_PS = "833", FAB_PERIOD_PS = "1250", CROSSING_LIMIT_PS = "800" }

# The feed points follow the grade's own outline and grid, which its first floorplan fixes; until
# then no source list is given.
[power]
workload = "test=workload"
