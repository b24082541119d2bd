include = "signoff/tile.limits.toml"
name = "tile_cutoff"
# release 1.3: the copy with release 1.2's patch and then this release's, which make writes into the build folder
design = "$build/cutoff/src/designs/tile.json"

# 1 once the layout has its clock tree
[vars]
tree = "1"
build = "build"
# the ECO'd layout after timing repair; base is the layout before it
eco = "repair"

# the netlist of the patched copy, and the tile after the ECO on release 1.2's final database
[files]
synth = "$build/cutoff/tile/synth/1_2_yosys.v"
def = "$build/cutoff/tile/$eco/6_final.def"
gds = "$build/cutoff/tile/$eco/6_final.gds"

# the ECO keeps release 1.2's layout but for the new and removed cells and the nets that they touch
[frozen]
start = "$build/eco/tile/repair/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional change on a released tile: ports, pins, outline, clock tree and every placed cell stay as they are, but for the cells that the change leaves without a load, which are removed; no register is added, so no clock net gains a sink"
# the cells removed by the change list: the old logic of the changed register inputs (the bridge's answer registers
# and the AHB slave's response registers) with its repeaters and hold buffers (list written by
# scripts/eco_frozen_except.py --write, and held to the change list by make cutoff-frozen-list)
except = [
  "_4171_", "_4183_", "_4186_", "_4187_", "_4188_", "_4190_", "_4191_", "_4193_",
  "_4195_", "_4196_", "_4198_", "_4200_", "_4206_", "_4208_", "_4210_", "_4212_",
  "_4214_", "_4216_", "_4218_", "_4220_", "_4222_", "_4224_", "_4226_", "_4228_",
  "_4230_", "_4232_", "_4234_", "_4236_", "_4238_", "_4240_", "_4242_", "_4244_",
  "_4246_", "_4248_", "_4250_", "_4252_", "_4254_", "_4256_", "_4258_", "_4260_",
  "_5628_", "_5629_", "_5630_", "_5665_", "_5666_", "_5667_", "_5668_", "_5692_",
  "eco_100", "eco_104", "eco_108", "eco_112", "eco_117", "eco_121", "eco_125", "eco_130",
  "eco_135", "eco_140", "eco_145", "eco_150", "eco_154", "eco_158", "eco_17", "eco_18",
  "eco_27", "eco_3", "eco_31", "eco_35", "eco_39", "eco_4", "eco_43", "eco_47",
  "eco_5", "eco_51", "eco_55", "eco_59", "eco_63", "eco_67", "eco_72", "eco_76",
  "eco_80", "eco_84", "eco_88", "eco_92", "eco_96", "hold10", "hold2", "hold3",
  "hold4", "hold4145", "hold4146", "hold5", "hold6", "hold9", "load_slew4447", "load_slew4448",
  "load_slew4555", "load_slew4556",
]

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
name = ["scan_in*"]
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
build = "make cutoff-src"
fails = "bench"

[[fault]]
patch = "tests/cases/status_wrong_address.patch"
build = "make cutoff-src"
fails = "bench"

[[fault]]
patch = "tests/cases/run_status_wrong_address.patch"
build = "make cutoff-src"
fails = "bench"

# the ECO's own targets, from the plan's estimate (Design plan, section Load bridge across a sample reset)
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
