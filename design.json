{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/chest.sv",
    "rtl/chest_ahb.sv",
    "rtl/chest_cdc.sv",
    "rtl/chest_coef.sv",
    "rtl/chest_egress.sv",
    "rtl/chest_gold.sv",
    "rtl/chest_icg.sv",
    "rtl/chest_ingress.sv",
    "rtl/chest_interp.sv",
    "rtl/chest_lane.sv",
    "rtl/chest_pdp.sv",
    "rtl/chest_rf.sv",
    "rtl/chest_rst_sync.sv",
    "rtl/chest_seq.sv",
    "rtl/chest_sram.sv",
    "rtl/chest_sync.sv",
    "rtl/chest_toggle_receive.sv",
    "rtl/chest_toggle_send.sv",
    "rtl/chest_tpose.sv",
    "rtl/chest_twiddle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tb_pkg.sv",
      "tb/chest_pil_src.sv",
      "tb/chest_est_sink.sv",
      "tb/chest_ahb_bfm.sv",
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=config +seed=1",
      "+test=requests +seed=1",
      "+test=ahb +seed=1",
      "+test=bands +seed=1",
      "+test=levels +seed=1",
      "+test=doppler +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_fabric +seed=1",
      "+test=reset_both +seed=1",
      "+test=random_flow +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chest_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/chest.sdc"
    ]
  },
  "goal": {
    "figure": "slot_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
