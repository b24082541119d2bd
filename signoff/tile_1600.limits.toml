kind = "block"
kit = "asap7"
cells = 56000

[timing]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_seq*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_dac*"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["dac*_word*"]
modes = ["func"]
output_ns = [0.0, 0.930]
against = "mean"

[[timing.port]]
name = ["fb_state*", "fb_valid"]
modes = ["func"]
input_ns = [0.0, 0.667]
against = "mean"

[[timing.port]]
name = ["start_strobe"]
modes = ["func"]
input_ns = [0.0, 0.600]
against = "mean"

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]
against = "mean"

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 2.25]
against = "mean"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 2.14

[[goal]]
figure = "bench_channel_samples_per_smp_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 113860
