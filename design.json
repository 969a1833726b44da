{
 "top": "rut",
 "files": [
  "rtl/rut_pkg.sv",
  "rtl/rut_bank.sv",
  "rtl/rut_bist_collar.sv",
  "rtl/rut_epoch.sv",
  "rtl/rut_icg.sv",
  "rtl/rut_intake.sv",
  "rtl/rut_link_ram.sv",
  "rtl/rut_links.sv",
  "rtl/rut_mbist.sv",
  "rtl/rut_mbist_seq.sv",
  "rtl/rut_regs.sv",
  "rtl/rut_rf_wrap.sv",
  "rtl/rut_ring.sv",
  "rtl/rut_rst_sync.sv",
  "rtl/rut_sync.sv",
  "rtl/rut_tap.sv",
  "rtl/rut_victim.sv",
  "rtl/rut_victim_compare.sv",
  "rtl/rut_victim_csa.sv",
  "rtl/rut_victim_fetch.sv",
  "rtl/rut_victim_lane.sv",
  "rtl/rut_victim_score.sv",
  "rtl/rut_victim_tree.sv",
  "rtl/rut_xbar.sv",
  "rtl/rut.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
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
  "top": "rut_tb",
  "files": [
   "models/rut_fault_pkg.sv",
   "tb/rut_tb_model_pkg.sv",
   "tb/rut_tb_if.sv",
   "tb/rut_tb_env_pkg.sv",
   "tb/rut_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=burst",
   "+test=distinct",
   "+test=floor",
   "+test=mbist",
   "+test=mbist_fault",
   "+test=order+ecc",
   "+test=lists",
   "+test=victim",
   "+test=ring",
   "+test=reset",
   "+test=random +seed=7",
   "+test=wrapper"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/rut_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_2048x39"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/sdc/rut.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}