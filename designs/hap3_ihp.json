{
  "top": "hap",
  "files": [
    "build/hap3/src/rtl/ihp/hap_clock_gate.sv",
    "build/hap3/src/rtl/ihp/hap_spare_or.sv",
    "build/hap3/src/rtl/ihp/hap_sram.sv",
    "build/hap3/src/rtl/hap_sync.sv",
    "build/hap3/src/rtl/hap_reset_sync.sv",
    "build/hap3/src/rtl/hap_fbank_mult.sv",
    "build/hap3/src/rtl/hap_butterfly.sv",
    "build/hap3/src/rtl/hap_fft_rf.sv",
    "build/hap3/src/rtl/hap_fbank.sv",
    "build/hap3/src/rtl/hap_recip.sv",
    "build/hap3/src/rtl/hap_bf.sv",
    "build/hap3/src/rtl/hap_fbc_lane.sv",
    "build/hap3/src/rtl/hap_fbc.sv",
    "build/hap3/src/rtl/hap_nr.sv",
    "build/hap3/src/rtl/hap_cmp.sv",
    "build/hap3/src/rtl/hap_chain.sv",
    "build/hap3/src/rtl/hap_in_buf.sv",
    "build/hap3/src/rtl/hap_out_buf.sv",
    "build/hap3/src/rtl/hap_seq.sv",
    "build/hap3/src/rtl/hap_regs.sv",
    "build/hap3/src/rtl/hap_ring_node.sv",
    "build/hap3/src/rtl/hap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.17,
      "target_ns": 10.17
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
      "build/hap3/src/tb/hap_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/hap3/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/hap3/src/tests/cases",
      "+test=stalls +cases=build/hap3/src/tests/cases",
      "+test=ring +cases=build/hap3/src/tests/cases",
      "+test=core_reset +cases=build/hap3/src/tests/cases",
      "+test=ring_reset +cases=build/hap3/src/tests/cases",
      "+test=min_reset +cases=build/hap3/src/tests/cases",
      "+test=burst +cases=build/hap3/src/tests/cases",
      "+test=reset_access +cases=build/hap3/src/tests/cases",
      "+test=adapt +cases=build/hap3/src/tests/cases",
      "+test=saturate +cases=build/hap3/src/tests/cases",
      "+test=rcv_clip +cases=build/hap3/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/hap3/src/model/hap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/synth3.tcl",
    "sdc": [
      "constraints/hap3_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
