include = "signoff/tile.limits.toml"
name = "tile_eco"
# release 1.2: the patched copy of the RTL and bench, which make writes into the build folder
design = "$build/eco/src/designs/tile.json"

# 1 once the layout has its clock tree
[vars]
tree = "1"
build = "build"
# the ECO'd layout after timing repair; base is the layout before it
eco = "repair"

# the netlist of the patched copy, and the tile after the ECO on release 1.1's routed database
[files]
synth = "$build/eco/tile/synth/1_2_yosys.v"
def = "$build/eco/tile/$eco/6_final.def"
gds = "$build/eco/tile/$eco/6_final.gds"

# the ECO keeps release 1.1's layout but for the new and removed cells and the nets that they touch
[frozen]
start = "$build/tile/flow/results/asap7/tile/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional change on a released tile: ports, pins, outline, clock tree and every placed cell stay as they are, but for the cells that the change leaves without a load, which are removed"
# the cells removed by the change list: the old logic of the 36 changed register inputs and its repair and hold
# buffers (list written by scripts/eco_frozen_except.py --write, and held to the change list by make eco-frozen-list)
except = [
  "_4277_", "_4278_", "_4279_", "_4280_", "_4281_", "_4282_", "_4283_", "_4284_",
  "_4285_", "_4286_", "_4287_", "_4288_", "_4289_", "_4290_", "_4291_", "_4292_",
  "_4293_", "_4294_", "_4295_", "_4296_", "_4297_", "_4298_", "_4299_", "_4300_",
  "_4301_", "_4302_", "_4303_", "_4304_", "_4305_", "_4306_", "_4307_", "_4308_",
  "_4309_", "_4310_", "_4311_", "_4312_", "_4313_", "_4314_", "_4315_", "_4316_",
  "_4317_", "_4318_", "_4319_", "_4320_", "_4321_", "_4322_", "_4323_", "_4324_",
  "_4325_", "_4326_", "_4327_", "_4328_", "_4329_", "_4330_", "_4331_", "_4332_",
  "_4333_", "_4334_", "_4335_", "_4336_", "_4337_", "_4338_", "_4339_", "_4340_",
  "_4341_", "_4342_", "_4343_", "_4344_", "_4345_", "_4346_", "_4347_", "_4348_",
  "_4349_", "_4350_", "_4351_", "_4352_", "_4353_", "_4354_", "_4355_", "_4356_",
  "_4357_", "_4358_", "_4359_", "_4360_", "_4361_", "_4362_", "_4363_", "_4364_",
  "_4365_", "_4366_", "_4367_", "_4368_", "_4369_", "_4370_", "_4371_", "_4372_",
  "_4373_", "_4374_", "_4375_", "_4376_", "_4377_", "_4378_", "_4379_", "_4380_",
  "_4381_", "_4382_", "_4383_", "_4384_", "_4385_", "_4386_", "_4387_", "_4388_",
  "_4389_", "_4390_", "_4391_", "_4392_", "_4393_", "_4394_", "_4395_", "_4396_",
  "_4397_", "_4398_", "_4399_", "_4400_", "_4401_", "_4402_", "_4403_", "_4404_",
  "_4405_", "_4406_", "_4407_", "_4408_", "_4409_", "_4410_", "_4411_", "_4412_",
  "_4413_", "_4414_", "_4415_", "_4416_", "_4417_", "_4663_", "_4666_", "_5631_",
  "_5632_", "_5633_", "_5634_", "_5677_", "_5680_", "hold3675", "load_slew4186", "load_slew4272",
  "load_slew4275", "load_slew4276", "load_slew4277", "load_slew4278", "load_slew4279", "load_slew4280", "rebuffer2010", "rebuffer2025",
  "rebuffer2028", "rebuffer2030", "rebuffer2031", "rebuffer2034", "rebuffer2036", "rebuffer2038", "rebuffer2040", "rebuffer2042",
  "rebuffer2044", "rebuffer2046", "rebuffer2048", "rebuffer2050", "rebuffer2052", "rebuffer2054", "rebuffer2056", "rebuffer2058",
  "rebuffer2060", "rebuffer2062", "rebuffer2064", "rebuffer2066", "rebuffer2068", "rebuffer2070", "rebuffer2072", "rebuffer2074",
  "rebuffer2076", "rebuffer2078", "rebuffer2486", "remap2543", "remap2545", "remap2546",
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
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/status_wrong_address.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/run_status_wrong_address.patch"
build = "make eco-src"
fails = "bench"

# the ECO's own targets, from the plan's estimate (Design plan, section Load bridge across a sample reset)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
