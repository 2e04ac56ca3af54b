design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/nitre_sram_model.sv", "sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/nitre_sram_model.sv", "sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/nitre_sram_model.sv", "sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/nitre_sram_model.sv", "sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# scan ports carry no functional data; in func they only need to be timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "sr_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["dec_rst_n"]
reason = "the decoder reset is asynchronous and reaches the fabric side only through u_fabric.u_dec_rst_n_sync"

[[crossing]]
scheme = "synchroniser"
from = ["decoder_alive*"]
reason = "the decoder's out-of-reset flag enters fab_clk through u_fabric.u_alive_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.wr_gray*", "u_in_fifo.rd_gray*", "u_out_fifo.wr_gray*", "u_out_fifo.rd_gray*", "u_req_fifo.wr_gray*", "u_req_fifo.rd_gray*"]
reason = "Gray pointers of the three crossing FIFOs, each taken by the u_wr_gray_sync or u_rd_gray_sync of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.g_word[*].stored*", "u_out_fifo.g_word[*].stored*", "u_req_fifo.g_word[*].stored*"]
to = ["u_in_fifo.rd_data*", "u_out_fifo.rd_data*", "u_req_fifo.rd_data*"]
reason = "FIFO words are read only at addresses that the synchronized write pointer shows to be written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n", "u_fabric.decoder_hold*"]
reason = "the block reset and the fabric's hold of the decoder enter only the reset synchronizers u_fab_reset_sync and u_dec_reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["fab_rst_n", "u_fabric.decoder_hold*"]
reason = "in shift mode the scan multiplexers bypass the synchronous resets, and no reset is applied while shifting"

[power]
workload = "test=workload"
# Feed points lie on the M9 straps under 16 um bumps, each rail's bumps 50 um apart with the
# VSS columns 25 um from the VDD ones. The lists are printed by scripts/feed_points.py from the
# final DEF, and make feed-points fails when they no longer match the grid.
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
  ["M9", 272.16, 25], ["M9", 272.16, 75], ["M9", 272.16, 125], ["M9", 272.16, 175],
  ["M9", 277.56, 25], ["M9", 277.56, 75], ["M9", 277.56, 125], ["M9", 277.56, 175],
  ["M9", 282.96, 25], ["M9", 282.96, 75], ["M9", 282.96, 125], ["M9", 282.96, 175],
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
