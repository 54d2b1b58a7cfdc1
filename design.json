{
 "top": "rxbf",
 "files": [
  "rtl/rxbf_reset_sync.sv",
  "rtl/rxbf_clock_gate.sv",
  "rtl/rxbf_history.sv",
  "rtl/rxbf_env_magnitude.sv",
  "rtl/rxbf_envelope.sv",
  "rtl/rxbf_regs.sv",
  "rtl/rxbf_status.sv",
  "rtl/rxbf_bank.sv",
  "rtl/rxbf_pair_bank.sv",
  "rtl/rxbf_table.sv",
  "rtl/rxbf_capture.sv",
  "rtl/rxbf_frame.sv",
  "rtl/rxbf_table_ctrl.sv",
  "rtl/rxbf_lane.sv",
  "rtl/rxbf_quad.sv",
  "rtl/rxbf_tree.sv",
  "rtl/rxbf_cascade.sv",
  "rtl/rxbf.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "cfg_clk",
   "period_ns": 1.886,
   "target_ns": 1.886
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rxbf_tb",
  "files": [
   "tb/rxbf_tb_pkg.sv",
   "tb/rxbf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/workload"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=fraction_sweep",
   "+test=table_rewrite",
   "+test=cfg_reset",
   "+test=core_reset",
   "+test=envelope_switch",
   "+test=errors",
   "+test=registers",
   "+test=first_slice",
   "+test=null_fractions",
   "+test=clip_status"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/rxbf_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/rxbf_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Algorithm and Hardware Design for High Volume Rate 3-D Medical Ultrasound Imaging"
  ]
 }
}