# ports, crossings and inserted logic of both blocks, dsce and dsce_1k

# ports that the specification's port limits leave out in functional mode:
# the core clock, the asynchronous core reset and the scan pins
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset input passes through a two-flop synchronizer of every clock it serves"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout"

# shift mode times scan_en, so the capture paths behind the scan muxes are
# searched there too, and the register port reset reaches the core's
# synchronizer from the cfg_clk side
[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["shift"]
reason = "the register port reset passes through a two-flop synchronizer of clk as well as of cfg_clk, the same in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_q", "u_reg_bridge.acknowledge_q"]
reason = "request and acknowledge levels of the four-phase register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.addr_q", "u_reg_bridge.write_q", "u_reg_bridge.wdata_q"]
reason = "captured when the request is first seen and held by the four-phase protocol until the acknowledge; the clk side reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data_q"]
reason = "written by the access and held until the request falls; captured into cfg_rdata as the synchronized acknowledge rises"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch ahead of the cfg_clk flops in the scan chain, so the chain crosses clocks safely in shift"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "byte address bits [1:0] are ignored, and no register has a field above bit 15"

# the faults that the two later review findings describe, put back into a copy
[[fault]]
patch = "tests/cases/faults/no_end_limits.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/no_closing_word.patch"
fails = "bench"

# the skipped-slice bit cleared by a write in the cycle that sets it, and set
# by every slice start
[[fault]]
patch = "tests/cases/faults/skipped_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/skipped_every_slice.patch"
fails = "bench"

# line buffer clock gates of release 2.1: a gate that opens a cycle after the
# macro's access, and captures of read data a cycle away from their read,
# which the assertions of the wrapper and of both units must stop
[[fault]]
patch = "tests/cases/faults/sram_gate_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/upper_capture_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/above_read_early.patch"
fails = "bench"
