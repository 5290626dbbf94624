{
 "top": "kaersutite_ha",
 "files": [
  "rtl/ha_clock_ctrl.v",
  "rtl/ha_clock_gate.v",
  "rtl/ha_clock_mux.v",
  "rtl/ha_completion.v",
  "rtl/ha_conflict_table.v",
  "rtl/ha_csr.v",
  "rtl/ha_delay_line.v",
  "rtl/ha_egress.v",
  "rtl/ha_ingress.v",
  "rtl/ha_payload.v",
  "rtl/ha_reset_sync.v",
  "rtl/ha_scheduler.v",
  "rtl/ha_sram_256x32.v",
  "rtl/ha_sram_256x64.v",
  "rtl/ha_sync.v",
  "rtl/ha_tap.v",
  "rtl/ha_tracker.v",
  "rtl/ha_write_buffer.v",
  "rtl/kaersutite_ha.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  },
  {
   "port": "hclk",
   "period_ns": 1.666,
   "target_ns": 1.666
  },
  {
   "port": "tck",
   "period_ns": 20,
   "target_ns": 20
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "kaersutite_ha_tb",
  "files": [
   "model/ha_reference.sv",
   "tb/ahb_master.sv",
   "tb/tap_driver.sv",
   "tb/kaersutite_ha_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=ordering",
   "+test=acks",
   "+test=full",
   "+test=backpressure",
   "+test=ecc",
   "+test=ahb",
   "+test=tap",
   "+test=reset_mid",
   "+test=reset_min",
   "+test=reset_cross"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ha_reference.sv",
 "macros": [
  "fakeram7_256x32",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/kaersutite_ha_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_line",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
