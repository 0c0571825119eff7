{
  "top": "rs_frame_dec",
  "files": [
    "build/flow/frame_good/rtl/rs_pkg.sv",
    "build/flow/frame_good/rtl/ram_512x64.sv",
    "build/flow/frame_good/rtl/bank_if.sv",
    "build/flow/frame_good/rtl/cg_wrap.sv",
    "build/flow/frame_good/rtl/gf_inverse.sv",
    "build/flow/frame_good/rtl/chien_forney.sv",
    "build/flow/frame_good/rtl/pattern_thresholds.sv",
    "build/flow/frame_good/rtl/ram_64x64.sv",
    "build/flow/frame_good/rtl/reliability_histogram.sv",
    "build/flow/frame_good/rtl/slot_schedule.sv",
    "build/flow/frame_good/rtl/syndrome_unit.sv",
    "build/flow/frame_good/rtl/col_unit.sv",
    "build/flow/frame_good/rtl/era_select.sv",
    "build/flow/frame_good/rtl/frame_ctrl.sv",
    "build/flow/frame_good/rtl/store_spine.sv",
    "build/flow/frame_good/rtl/frame_store.sv",
    "build/flow/frame_good/rtl/in_ctrl.sv",
    "build/flow/frame_good/rtl/sync_bit.sv",
    "build/flow/frame_good/rtl/in_fifo.sv",
    "build/flow/frame_good/rtl/key_eq_pe.sv",
    "build/flow/frame_good/rtl/key_eq.sv",
    "build/flow/frame_good/rtl/llr_byte.sv",
    "build/flow/frame_good/rtl/out_unit.sv",
    "build/flow/frame_good/rtl/recheck.sv",
    "build/flow/frame_good/rtl/row_status.sv",
    "build/flow/frame_good/rtl/rst_sync.sv",
    "build/flow/frame_good/rtl/trial_engine.sv",
    "build/flow/frame_good/rtl/wb_arbiter.sv",
    "build/flow/frame_good/rtl/rs_frame_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "demod_clk",
      "period_ns": 11.614,
      "target_ns": 11.614
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "demod_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rs_frame_dec_tb",
    "files": [
      "build/flow/frame_good/tb/rs_frame_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/flow/frame_good/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/flow/frame_good/cases",
      "+test=clean +cases=build/flow/frame_good/cases",
      "+test=dr1 +cases=build/flow/frame_good/cases",
      "+test=dr2_dr3 +cases=build/flow/frame_good/cases",
      "+test=dr5 +cases=build/flow/frame_good/cases",
      "+test=config +cases=build/flow/frame_good/cases",
      "+test=length +cases=build/flow/frame_good/cases",
      "+test=unsolved +cases=build/flow/frame_good/cases",
      "+test=backpressure +cases=build/flow/frame_good/cases",
      "+test=reset_demod +cases=build/flow/frame_good/cases",
      "+test=reset_core +cases=build/flow/frame_good/cases",
      "+test=frame_good +cases=build/flow/frame_good/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/flow/frame_good/model/rsframe.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
