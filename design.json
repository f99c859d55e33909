{
  "top": "harare_lpm",
  "files": [
    "rtl/lpm_sync.v",
    "rtl/lpm_clock_gate.v",
    "rtl/lpm_sram.v",
    "rtl/lpm_ecc_enc.v",
    "rtl/lpm_ecc_dec.v",
    "rtl/lpm_lane_queue.v",
    "rtl/lpm_bank_arb.v",
    "rtl/lpm_bank_queue.v",
    "rtl/lpm_bank.v",
    "rtl/lpm_rsp_xbar.v",
    "rtl/lpm_level.v",
    "rtl/lpm_port.v",
    "rtl/lpm_root.v",
    "rtl/lpm_rob.v",
    "rtl/lpm_table_ctl.v",
    "rtl/lpm_cdc.v",
    "rtl/lpm_apb.v",
    "rtl/harare_lpm.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.8695, "target_ns": 0.8695},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "harare_lpm_tb",
    "files": ["tb/lpm_ref_model.sv", "tb/harare_lpm_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=hotbank",
      "+test=ecc",
      "+test=bank_sweep",
      "+test=table_error",
      "+test=freed_array",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lpm_ref_model.sv",
  "macros": ["fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
