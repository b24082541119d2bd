include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# 1 once the layout has its clock tree; the early run on a placed layout sets 0
[vars]
tree = "1"

[files]
synth = "build/tile/synth/1_2_yosys.v"
def = "build/tile/flow/results/asap7/tile/base/6_final.def"
gds = "build/tile/flow/results/asap7/tile/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "awg_channel"
lef = "build/channel/views/awg_channel.lef"
gds = "build/channel/flow/results/asap7/channel/base/6_final.gds"
lib = { slow = "build/channel/views/awg_channel_slow.lib", typical = "build/channel/views/awg_channel_typical.lib", fast = "build/channel/views/awg_channel_fast.lib" }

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

# ports that the specification leaves to the design
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["tile_ready"]
modes = ["func"]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "rst_n", "fb_state*", "fb_valid", "start_strobe", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*", "dac*_word*", "dac*_clk", "fb_clk", "tile_ready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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
