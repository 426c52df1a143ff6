{
  "top": "chest",
  "files": [
    "build/chest_mbist/src/rtl/chest_pkg.sv",
    "build/chest_mbist/src/rtl/chest.sv",
    "build/chest_mbist/src/rtl/chest_ahb.sv",
    "build/chest_mbist/src/rtl/chest_cdc.sv",
    "build/chest_mbist/src/rtl/chest_coef.sv",
    "build/chest_mbist/src/rtl/chest_egress.sv",
    "build/chest_mbist/src/rtl/chest_gold.sv",
    "build/chest_mbist/src/rtl/chest_icg.sv",
    "build/chest_mbist/src/rtl/chest_ingress.sv",
    "build/chest_mbist/src/rtl/chest_interp.sv",
    "build/chest_mbist/src/rtl/chest_lane.sv",
    "build/chest_mbist/src/rtl/chest_mbist.sv",
    "build/chest_mbist/src/rtl/chest_pdp.sv",
    "build/chest_mbist/src/rtl/chest_rf.sv",
    "build/chest_mbist/src/rtl/chest_rst_sync.sv",
    "build/chest_mbist/src/rtl/chest_seq.sv",
    "build/chest_mbist/src/rtl/chest_sram.sv",
    "build/chest_mbist/src/rtl/chest_sync.sv",
    "build/chest_mbist/src/rtl/chest_toggle_receive.sv",
    "build/chest_mbist/src/rtl/chest_toggle_send.sv",
    "build/chest_mbist/src/rtl/chest_tpose.sv",
    "build/chest_mbist/src/rtl/chest_twiddle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/chest_mbist/src/tb/chest_tb_pkg.sv",
      "build/chest_mbist/src/tb/chest_pil_src.sv",
      "build/chest_mbist/src/tb/chest_est_sink.sv",
      "build/chest_mbist/src/tb/chest_ahb_bfm.sv",
      "build/chest_mbist/src/tb/chest_tb.sv"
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
