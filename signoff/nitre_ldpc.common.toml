# What every level of the block shares: the SRAM macros, the inserted scan ports, the port budgets
# of the scan ports and of test mode shift, and the clock crossings. Each level's configuration
# names its own design description, its modes with its periods, and its feed points.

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
