include = "signoff/tile.limits.toml"
design = "$src/designs/tile.json"

# 1 once the layout has its clock tree; the early run on a placed layout sets 0
[vars]
tree = "1"
# the build folder, so that a layout built elsewhere can be judged
build = "build"
# the folder of the sources, moved for a mutated copy
src = "."

[files]
synth = "$build/tile/synth/1_2_yosys.v"
def = "$build/tile/flow/results/asap7/tile/base/6_final.def"
gds = "$build/tile/flow/results/asap7/tile/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "awg_channel"
lef = "$build/channel/views/awg_channel.lef"
gds = "$build/channel/flow/results/asap7/channel/base/6_final.gds"
lib = { slow = "$build/channel/views/awg_channel_slow.lib", typical = "$build/channel/views/awg_channel_typical.lib", fast = "$build/channel/views/awg_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# forwarded clocks in shift: the partitions' dividers divide scan_clk by four, and fb_clk carries scan_clk itself
[[timing.clock]]
name = "scan_dac_fwd*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_seq_fwd"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# copies of scan_clk at the sequencer and hclk root muxes in shift, against whose registers the functional ports
# are timed in that mode: the shift clock's period and uncertainty
[[timing.clock]]
name = ["scan_seq", "scan_hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# ports that the specification leaves to the design
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.060, 0.333]

[[timing.port]]
name = ["tile_ready"]
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# rst_n in shift keeps its functional minimum, for the functional mode's reason
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.060, 4.0]

# functional ports in shift, 4 ns each way, since hresetn reaches hresp through logic alone
[[timing.port]]
name = ["fb_state*", "fb_valid", "start_strobe", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["dac*_word*", "tile_ready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AHB-Lite fields that the slave ignores, as the interface specifies
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "every transfer is taken as single, protection and locking are not used, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# load bridge and tile_ready crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_hclk_side.request_q", "u_bridge.u_seq_side.ack_q"]
reason = "request toggle from hclk to clk_seq and acknowledge back, each through a two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clocks.ready_q"]
reason = "tile_ready, driven from the sample reset pipeline, reaches hclk only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_hclk_side.write_q", "u_bridge.u_hclk_side.wdata_q", "u_bridge.u_hclk_side.target_q", "u_bridge.u_hclk_side.address_q"]
reason = "request fields held from the request toggle until the acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_seq_side.response_rdata_q", "u_bridge.u_seq_side.response_error_q"]
reason = "response held from the acknowledge toggle until the next request, taken on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ahb.rdata_q"]
to = ["scan_out"]
reason = "the last register of a chain drives its scan_out port, which only the tester's strobe samples, in shift"

# the bench's register checks, each on a copy with the register broken
[[fault]]
patch = "tests/cases/id_ready_stuck_high.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_wrong_address.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/run_status_wrong_address.patch"
fails = "bench"
