{
 "top": "mayon_mmu",
 "files": [
  "rtl/mayon_pkg.sv",
  "rtl/axi_slave.sv",
  "rtl/bank_arbiter.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_reset.sv",
  "rtl/core_control.sv",
  "rtl/event_counters.sv",
  "rtl/fill_arbiter.sv",
  "rtl/l2_port.sv",
  "rtl/lookup_unit.sv",
  "rtl/lowest_two.sv",
  "rtl/lsu_port.sv",
  "rtl/miss_queue.sv",
  "rtl/miss_unit.sv",
  "rtl/page_walker.sv",
  "rtl/predictor.sv",
  "rtl/regfile_128x64.sv",
  "rtl/req_pipe.sv",
  "rtl/reset_sync.sv",
  "rtl/rsp_select.sv",
  "rtl/select_mux.sv",
  "rtl/sram_64x256.sv",
  "rtl/tlb_bank.sv",
  "rtl/walk_cache.sv",
  "rtl/walk_table.sv",
  "rtl/walker_arbiter.sv",
  "rtl/walker_encoder.sv",
  "rtl/mayon_mmu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.952,
   "target_ns": 0.952
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "axi_aresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "mayon_tb",
  "files": [
   "tb/mayon_ref.sv",
   "tb/mayon_l2_model.sv",
   "tb/mayon_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=conflict +seed=3",
   "+test=walkers +seed=4",
   "+test=root +seed=5",
   "+test=core_reset +seed=6",
   "+test=resets +seed=7",
   "+test=faults +seed=8 +ram_flip_ns=1500 +ram_flip_path=u_tlb +ram_flip_entry_bit=36",
   "+test=predictor +seed=9",
   "+test=flush +seed=10 +l2_buffers=8",
   "+test=duplicate +seed=11",
   "+test=random +seed=12",
   "+test=random +seed=13 +l2_buffers=4 +l2_latency_max=120"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/mayon_ref.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "flow/constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_hit_lookups_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}