{
 "top": "mayon_mmu",
 "files": [
  "build/eco/src/rtl/mayon_pkg.sv",
  "build/eco/src/rtl/axi_slave.sv",
  "build/eco/src/rtl/bank_arbiter.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/clock_reset.sv",
  "build/eco/src/rtl/core_control.sv",
  "build/eco/src/rtl/event_counters.sv",
  "build/eco/src/rtl/fill_arbiter.sv",
  "build/eco/src/rtl/l2_port.sv",
  "build/eco/src/rtl/lookup_unit.sv",
  "build/eco/src/rtl/lowest_two.sv",
  "build/eco/src/rtl/lsu_port.sv",
  "build/eco/src/rtl/miss_queue.sv",
  "build/eco/src/rtl/miss_unit.sv",
  "build/eco/src/rtl/page_walker.sv",
  "build/eco/src/rtl/predictor.sv",
  "build/eco/src/rtl/regfile_128x64.sv",
  "build/eco/src/rtl/req_pipe.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/rsp_select.sv",
  "build/eco/src/rtl/select_mux.sv",
  "build/eco/src/rtl/sram_64x256.sv",
  "build/eco/src/rtl/tlb_bank.sv",
  "build/eco/src/rtl/walk_cache.sv",
  "build/eco/src/rtl/walk_table.sv",
  "build/eco/src/rtl/walker_arbiter.sv",
  "build/eco/src/rtl/walker_encoder.sv",
  "build/eco/src/rtl/mayon_mmu.sv"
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
   "build/eco/src/tb/mayon_ref.sv",
   "build/eco/src/tb/mayon_l2_model.sv",
   "build/eco/src/tb/mayon_tb.sv"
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
 "model": "build/eco/src/tb/mayon_ref.sv",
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
