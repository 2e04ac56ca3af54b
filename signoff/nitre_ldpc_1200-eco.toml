# The normalization ECO on the 1,200 MHz grade's routed database: a normalization code for each
# read level (registers 0x120 to 0x122), patched into the grade's final layout by the scripted
# stages of eco/norm (make norm-eco). It keeps the grade's locked limits, corners, feed points and
# outline; its RTL and bench are the released ones with the patches of eco/norm applied to a copy.
include = ["signoff/nitre_ldpc_1200.limits.toml", "signoff/nitre_ldpc.common.toml", "signoff/nitre_ldpc_1200.level.toml"]
name = "nitre_ldpc_1200-eco"

# the patched design description: the patched RTL and bench, the grade's periods
design = "designs/nitre_ldpc_1200_eco.json"

# Sign-off's bench holds twelve runs at most, and the patched description has twelve. The runs of
# the port faults and the decoder-reset pairs on the patched RTL and bench (those of make
# norm-port-bench and norm-reset-entry-bench) count here for coverage and mutants; the bench and
# gate-level checks and a release do not run them.
[[extra_bench]]
top = "nitre_ldpc_tb"
files = ["sim/nitre_sram_model.sv", "sim/fakeram7_256x256.sv", "sim/fakeram7_64x256.sv", "sim/fakeram_256x128.sv",
         "sim/fakeram_256x64.sv", "sim/ICGx1_ASAP7_75t_R.sv", "build/grade-eco/src/tb/nitre_ldpc_tb.sv"]
defines = { FAB_PERIOD_NS = "1.25" }
timescale = "1ns/1ps"
plusargs = ["+test=table_copy +seed=13", "+test=reset_flags +seed=14", "+test=soft_pages +seed=15",
            "+test=reset_entry +seed=18"]

# The patched RTL synthesized with the grade's settings, the normalizer kept as a module and the
# netlist written flat, is the synthesized netlist that equivalence compares the ECO's final
# netlist with.
[files]
synth = "build/grade-eco/synth/nitre_ldpc_flat.v"
def = "build/grade-eco/final/nitre_ldpc.def"
gds = "build/grade-eco/final/nitre_ldpc.gds"

# Against the grade's final database: ports, pins and outline unchanged, and the clock tree but
# for the 28 new registers, each a new sink on the leaf nearest it under its own clock source
# (the master codes under the policy gate, the slot copies under their copy gates, the
# per-attempt code and its copies on dec_clk; build/grade-eco/patch/clock_leaves.txt).
[frozen]
start = "build/grade/flow/final/nitre_ldpc.def"
keep = ["ports", "pins", "outline", "clock_tree"]
reason = "the normalization codes add 28 registers, which join existing clock leaves"
except = [
  "u_decoder.u_config.norm[0][0]$_SDFFE_PP0P_",
  "u_decoder.u_config.norm[0][1]$_SDFFE_PP0P_",
  "u_decoder.u_config.norm[1][0]$_SDFFE_PP0P_",
  "u_decoder.u_config.norm[1][1]$_SDFFE_PP0P_",
  "u_decoder.u_config.norm[2][0]$_SDFFE_PP0P_",
  "u_decoder.u_config.norm[2][1]$_SDFFE_PP0P_",
  "u_decoder.u_core.u_check_state.g_code[0].code_q[0]$_DFFE_PP_",
  "u_decoder.u_core.u_check_state.g_code[0].code_q[1]$_DFFE_PP_",
  "u_decoder.u_core.u_check_state.g_code[1].code_q[0]$_DFFE_PP_",
  "u_decoder.u_core.u_check_state.g_code[1].code_q[1]$_DFFE_PP_",
  "u_decoder.u_core.u_check_state.g_code[2].code_q[0]$_DFFE_PP_",
  "u_decoder.u_core.u_check_state.g_code[2].code_q[1]$_DFFE_PP_",
  "u_decoder.u_core.u_check_state.g_code[3].code_q[0]$_DFFE_PP_",
  "u_decoder.u_core.u_check_state.g_code[3].code_q[1]$_DFFE_PP_",
  "u_decoder.u_scheduler.core_norm_code[0]$_DFFE_PP_",
  "u_decoder.u_scheduler.core_norm_code[1]$_DFFE_PP_",
  "u_decoder.u_scheduler.g_slot[0].codes_q[0]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[0].codes_q[1]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[0].codes_q[2]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[0].codes_q[3]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[0].codes_q[4]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[0].codes_q[5]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[1].codes_q[0]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[1].codes_q[1]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[1].codes_q[2]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[1].codes_q[3]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[1].codes_q[4]$_DFF_P_",
  "u_decoder.u_scheduler.g_slot[1].codes_q[5]$_DFF_P_",
]

# the committed hand-off abstract and timing models of this database (make views-copy-1200-eco)
[[rebuilt]]
committed = "views/grade-eco/*.lef"
built = "build/grade-eco/views/grade-eco/*.lef"

[[rebuilt]]
committed = "views/grade-eco/*.lib"
built = "build/grade-eco/views/grade-eco/*.lib"
