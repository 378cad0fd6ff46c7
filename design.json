{
 "top": "ventnor_agu",
 "files": [
  "rtl/agu_clock_gate.v",
  "rtl/agu_gated_register.v",
  "rtl/agu_sram_64x64.v",
  "rtl/agu_addr.v",
  "rtl/agu_hash.v",
  "rtl/agu_utag.v",
  "rtl/agu_load_port.v",
  "rtl/agu_store_port.v",
  "rtl/agu_result_capture.v",
  "rtl/agu_utag_valid.v",
  "rtl/agu_fill.v",
  "rtl/agu_arbiter.v",
  "rtl/agu_replay_queue.v",
  "rtl/agu_verify_buffer.v",
  "rtl/agu_counters.v",
  "rtl/agu_regs.v",
  "rtl/ventnor_agu.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "axi_clk",
   "period_ns": 2.222,
   "target_ns": 2.222
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ventnor_agu_tb",
  "files": [
   "tb/ventnor_agu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=directed",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=collide",
   "+test=flush_hash",
   "+test=freeze_bypass",
   "+test=fault_carry",
   "+test=murphi",
   "+test=workload"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/agu_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/ventnor_agu.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_load_rate",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}