include = "signoff/channel.limits.toml"
design = "designs/channel.json"

# 1 once the layout has its clock tree; the early run on a placed layout sets 0
[vars]
tree = "1"
# the build folder, so that a layout built elsewhere can be judged
build = "build"

[files]
synth = "$build/channel/synth/1_2_yosys.v"
def = "$build/channel/flow/results/asap7/channel/base/6_final.def"
gds = "$build/channel/flow/results/asap7/channel/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/channel_func.sdc"]
vars = { clock_tree_built = "$tree" }

[[mode]]
name = "shift"
sdc = ["constraints/channel_shift.sdc"]

# divider outputs in shift, at the division of scan_clk
[[timing.clock]]
name = "scan_clk_seq_o"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_clk_dac_o"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.150]

# copies of scan_clk at the sequencer and DAC root muxes in shift, against whose registers the functional ports
# are timed in that mode: the shift clock's period and uncertainty
[[timing.clock]]
name = ["scan_seq", "scan_dac"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# s0 of the reset chain takes rst_sync and stands on the chain's top level, one step above s1. At SS it lies
# 16 ps before the sample mean; from SS to FF the chain's buffers speed up more than the sample tree, which puts
# it 39 ps before the mean at FF. Any later, the chain's steps pass 60 ps at SS.
[[timing.offset]]
name = ["u_clocks.u_reset.step_q*"]
reason = "clock-generation registers at written offsets: the reset chain, whose s0 takes rst_sync on the chain's top level"

# partition pin budgets, as the functional constraints write them
[[timing.port]]
name = ["rst_sync"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["ld_req", "ld_write", "ld_addr*", "ld_wdata*", "fb_state*", "fb_valid", "fpt_valid", "fpt_data*", "start"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["ld_done", "ld_error", "ld_rdata*", "fpt_req", "fpt_index*", "sts_running", "sts_busy"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["dac_word*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "rst_sync", "ld_req", "ld_write", "ld_addr*", "ld_wdata*", "fb_state*", "fb_valid", "fpt_valid", "fpt_data*", "start"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*", "dac_word*", "ld_done", "ld_error", "ld_rdata*", "fpt_req", "fpt_index*", "sts_running", "sts_busy"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
