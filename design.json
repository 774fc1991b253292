{
 "top": "gannet_cfr",
 "files": [
  "rtl/cfr_pkg.sv",
  "rtl/cfr_sync.sv",
  "rtl/cfr_reset_sync.sv",
  "rtl/cfr_clock_gate.sv",
  "rtl/cfr_sram_256x128.sv",
  "rtl/cfr_sram_32x46.sv",
  "rtl/cfr_apb_slave.sv",
  "rtl/cfr_regfile.sv",
  "rtl/cfr_pulse_tables.sv",
  "rtl/cfr_framer.sv",
  "rtl/cfr_ingress.sv",
  "rtl/cfr_egress.sv",
  "rtl/cfr_symbol_buffers.sv",
  "rtl/cfr_scan.sv",
  "rtl/cfr_peak_queue.sv",
  "rtl/cfr_cordic_vector.sv",
  "rtl/cfr_cordic_rotate.sv",
  "rtl/cfr_excess.sv",
  "rtl/cfr_peak_list.sv",
  "rtl/cfr_peak_finder.sv",
  "rtl/cfr_pulse_fetch.sv",
  "rtl/cfr_apply_lane.sv",
  "rtl/cfr_sequencer.sv",
  "rtl/cfr_engine.sv",
  "rtl/gannet_cfr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.813802,
   "target_ns": 0.813802
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gannet_cfr_tb",
  "files": [
   "tb/gannet_cfr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+case=workload +gap=39 +figures",
   "+case=smoke +bp=200",
   "+case=framing",
   "+case=collisions",
   "+case=saturation",
   "+case=bypass",
   "+case=config_live",
   "+case=range",
   "+case=reset_core_a +reset=core +case2=reset_core_b",
   "+case=reset_apb +reset=apb",
   "+case=table_stall +gap=0",
   "+case=refill_gaps +gap=0"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cfr_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/gannet_cfr_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "An efficient Hardware implementation of the Peak Cancellation Crest Factor Reduction Algorithm"
  ]
 }
}
