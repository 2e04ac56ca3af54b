# The 1,200 MHz grade's own settings, shared by the grade's database (nitre_ldpc_1200) and the
# normalization ECO on it (nitre_ldpc_1200-eco): its modes with the grade's periods, its corners
# with the updated kit's extraction, and the feed points of its die.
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

# extraction with the updated kit's raised wire capacitance in every corner (review case G7)
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

[power]
workload = "test=workload"
# Feed points lie on the M9 straps under 16 um bumps, each rail's bumps 50 um apart with the
# VSS columns 25 um from the VDD ones. The VDD bump that would sit over the process monitor's
# keep-out (x 275, y 175 um) moves half a pitch down to y 150 um, 25 um from its neighbours as
# the grid's own bumps are. The lists are printed by scripts/feed_points.py --clear-keep-out from
# the grade's final DEF, and make feed-points-1200 fails when they no longer match its grid or
# when a point lies over the keep-out.
sources.VDD = [
  ["M9", 18.36, 25], ["M9", 18.36, 75], ["M9", 18.36, 125], ["M9", 18.36, 175],
  ["M9", 23.76, 25], ["M9", 23.76, 75], ["M9", 23.76, 125], ["M9", 23.76, 175],
  ["M9", 29.16, 25], ["M9", 29.16, 75], ["M9", 29.16, 125], ["M9", 29.16, 175],
  ["M9", 72.36, 25], ["M9", 72.36, 75], ["M9", 72.36, 125], ["M9", 72.36, 175],
  ["M9", 77.76, 25], ["M9", 77.76, 75], ["M9", 77.76, 125], ["M9", 77.76, 175],
  ["M9", 120.96, 25], ["M9", 120.96, 75], ["M9", 120.96, 125], ["M9", 120.96, 175],
  ["M9", 126.36, 25], ["M9", 126.36, 75], ["M9", 126.36, 125], ["M9", 126.36, 175],
  ["M9", 131.76, 25], ["M9", 131.76, 75], ["M9", 131.76, 125], ["M9", 131.76, 175],
  ["M9", 169.56, 25], ["M9", 169.56, 75], ["M9", 169.56, 125], ["M9", 169.56, 175],
  ["M9", 174.96, 25], ["M9", 174.96, 75], ["M9", 174.96, 125], ["M9", 174.96, 175],
  ["M9", 180.36, 25], ["M9", 180.36, 75], ["M9", 180.36, 125], ["M9", 180.36, 175],
  ["M9", 218.16, 25], ["M9", 218.16, 75], ["M9", 218.16, 125], ["M9", 218.16, 175],
  ["M9", 223.56, 25], ["M9", 223.56, 75], ["M9", 223.56, 125], ["M9", 223.56, 175],
  ["M9", 228.96, 25], ["M9", 228.96, 75], ["M9", 228.96, 125], ["M9", 228.96, 175],
  ["M9", 272.16, 25], ["M9", 272.16, 75], ["M9", 272.16, 125], ["M9", 272.16, 150],
  ["M9", 277.56, 25], ["M9", 277.56, 75], ["M9", 277.56, 125], ["M9", 277.56, 150],
  ["M9", 282.96, 25], ["M9", 282.96, 75], ["M9", 282.96, 125], ["M9", 282.96, 150],
]
sources.VSS = [
  ["M9", 42.66, 25], ["M9", 42.66, 75], ["M9", 42.66, 125], ["M9", 42.66, 175],
  ["M9", 48.06, 25], ["M9", 48.06, 75], ["M9", 48.06, 125], ["M9", 48.06, 175],
  ["M9", 53.46, 25], ["M9", 53.46, 75], ["M9", 53.46, 125], ["M9", 53.46, 175],
  ["M9", 96.66, 25], ["M9", 96.66, 75], ["M9", 96.66, 125], ["M9", 96.66, 175],
  ["M9", 102.06, 25], ["M9", 102.06, 75], ["M9", 102.06, 125], ["M9", 102.06, 175],
  ["M9", 107.46, 25], ["M9", 107.46, 75], ["M9", 107.46, 125], ["M9", 107.46, 175],
  ["M9", 145.26, 25], ["M9", 145.26, 75], ["M9", 145.26, 125], ["M9", 145.26, 175],
  ["M9", 150.66, 25], ["M9", 150.66, 75], ["M9", 150.66, 125], ["M9", 150.66, 175],
  ["M9", 156.06, 25], ["M9", 156.06, 75], ["M9", 156.06, 125], ["M9", 156.06, 175],
  ["M9", 193.86, 25], ["M9", 193.86, 75], ["M9", 193.86, 125], ["M9", 193.86, 175],
  ["M9", 199.26, 25], ["M9", 199.26, 75], ["M9", 199.26, 125], ["M9", 199.26, 175],
  ["M9", 204.66, 25], ["M9", 204.66, 75], ["M9", 204.66, 125], ["M9", 204.66, 175],
  ["M9", 242.46, 25], ["M9", 242.46, 75], ["M9", 242.46, 125], ["M9", 242.46, 175],
  ["M9", 247.86, 25], ["M9", 247.86, 75], ["M9", 247.86, 125], ["M9", 247.86, 175],
  ["M9", 253.26, 25], ["M9", 253.26, 75], ["M9", 253.26, 125], ["M9", 253.26, 175],
]
