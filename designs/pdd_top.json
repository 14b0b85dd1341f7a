{
  "top": "pdd_top",
  "files": [
    "rtl/pdd_pkg.sv",
    "rtl/pdd_sat_add.sv",
    "rtl/pdd_logsum.sv",
    "rtl/pdd_lin.sv",
    "rtl/pdd_pe.sv",
    "rtl/pdd_pe_array.sv",
    "rtl/pdd_sram_256x128.sv",
    "rtl/pdd_ckpt_ctrl.sv",
    "rtl/pdd_tile_ctrl.sv",
    "rtl/pdd_edge_ctrl.sv",
    "rtl/pdd_lane_core.sv",
    "rtl/pdd_residue_store.sv",
    "rtl/pdd_special.sv",
    "rtl/pdd_post.sv",
    "rtl/pdd_post_out.sv",
    "rtl/pdd_ptr_store.sv",
    "rtl/pdd_traceback.sv",
    "rtl/pdd_lane.sv",
    "rtl/pdd_sync.sv",
    "rtl/pdd_reset.sv",
    "rtl/pdd_sram_256x64.sv",
    "rtl/pdd_ingress.sv",
    "rtl/pdd_env_queue.sv",
    "rtl/pdd_profile_store.sv",
    "rtl/pdd_dispatcher.sv",
    "rtl/pdd_sequencer.sv",
    "rtl/pdd_lane_drive.sv",
    "rtl/pdd_definer.sv",
    "rtl/pdd_post_store.sv",
    "rtl/pdd_packer.sv",
    "rtl/pdd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pdd_top_tb",
    "files": [
      "tb/pdd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr1_tandem",
      "+test=dr2_switch",
      "+test=dr3_reset",
      "+test=dr7_codes",
      "+test=dr9_lengths",
      "+test=backpressure +ready=stall +seed=1",
      "+test=queue_full",
      "+test=score_limits",
      "+test=reset_mid +verilator+rand+reset+2",
      "+test=dr9_lengths +ready=random +seed=3",
      "+test=dr3_reset +ready=random +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "pdd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "flow/pdd_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "envelope_cycles_at_8_pes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
