{
  "top": "hap",
  "files": [
    "rtl/ihp/hap_clock_gate.sv",
    "rtl/ihp/hap_sram.sv",
    "rtl/hap_sync.sv",
    "rtl/hap_reset_sync.sv",
    "rtl/hap_fbank_mult.sv",
    "rtl/hap_butterfly.sv",
    "rtl/hap_fft_rf.sv",
    "rtl/hap_fbank.sv",
    "rtl/hap_recip.sv",
    "rtl/hap_bf.sv",
    "rtl/hap_fbc_lane.sv",
    "rtl/hap_fbc.sv",
    "rtl/hap_nr.sv",
    "rtl/hap_cmp.sv",
    "rtl/hap_chain.sv",
    "rtl/hap_in_buf.sv",
    "rtl/hap_out_buf.sv",
    "rtl/hap_seq.sv",
    "rtl/hap_regs.sv",
    "rtl/hap_ring_node.sv",
    "rtl/hap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hap_tb",
    "files": [
      "tb/hap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=min_reset",
      "+test=burst",
      "+test=reset_access",
      "+test=adapt",
      "+test=saturate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/synth.tcl",
    "sdc": [
      "constraints/hap_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
