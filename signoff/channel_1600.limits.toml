kind = "block"
kit = "asap7"
cells = 136000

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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.27
fakeram_256x64 = 2.14

[[goal]]
figure = "bench_channel_samples_per_smp_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
max = 22160
