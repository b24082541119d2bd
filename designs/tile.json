{
 "top": "gittern_tile",
 "files": [
  "rtl/awg_pkg.sv",
  "rtl/clock_buffer.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_divider.sv",
  "rtl/reset_align.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x64.sv",
  "rtl/chan_clocks.sv",
  "rtl/fb_capture.sv",
  "rtl/mem_load.sv",
  "rtl/fpt_client.sv",
  "rtl/seq_core.sv",
  "rtl/sine_rom.sv",
  "rtl/nco.sv",
  "rtl/rotate_scale.sv",
  "rtl/pulse_gen.sv",
  "rtl/sum_gearbox.sv",
  "rtl/awg_channel.sv",
  "rtl/sync_2ff.sv",
  "rtl/tile_clocks.sv",
  "rtl/ahb_slave.sv",
  "rtl/load_bridge_hclk.sv",
  "rtl/load_bridge_seq.sv",
  "rtl/load_bridge.sv",
  "rtl/fpt.sv",
  "rtl/fb_router.sv",
  "rtl/timebase.sv",
  "rtl/gittern_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_smp",
   "period_ns": 0.666666,
   "target_ns": 0.666666
  },
  {
   "port": "hclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tile_tb",
  "files": [
   "tb/models/fakeram_256x128.sv",
   "tb/models/fakeram_256x64.sv",
   "tb/awg_model.sv",
   "tb/tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=feedback +seed=1",
   "+test=sample_reset +seed=1",
   "+test=ahb_reset +seed=1",
   "+test=both_resets +seed=1",
   "+test=start_load +seed=1",
   "+test=stop_halt +seed=1",
   "+test=table +seed=1",
   "+test=lanes +seed=1",
   "+test=sequencer +seed=1",
   "+test=phase_boundary +seed=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/awg_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "awg_channel"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile/config.mk",
  "sdc": [
   "constraints/tile_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_channel_samples_per_smp_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
