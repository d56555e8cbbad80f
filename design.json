{
  "top": "casement_sre",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_sync.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_queue.sv",
    "rtl/sre_round_robin.sv",
    "rtl/sre_input_skid.sv",
    "rtl/sre_output_skid.sv",
    "rtl/sre_event_counter.sv",
    "rtl/sre_event_lane.sv",
    "rtl/sre_sram_64x256.sv",
    "rtl/sre_rf_64x64.sv",
    "rtl/sre_bank_event_queue.sv",
    "rtl/sre_bank_out_queue.sv",
    "rtl/sre_scanner.sv",
    "rtl/sre_sack_builder.sv",
    "rtl/sre_bank.sv",
    "rtl/sre_router.sv",
    "rtl/sre_sack_collector.sv",
    "rtl/sre_release.sv",
    "rtl/sre_regs.sv",
    "rtl/sre_cfg_cdc.sv",
    "rtl/casement_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "casement_sre_tb",
    "files": [
      "tb/sre_tb_pkg.sv",
      "tb/casement_sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=review",
      "+test=window",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=suppress +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=workload",
      "+test=latency",
      "+test=stress"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sre_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/casement_sre/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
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
