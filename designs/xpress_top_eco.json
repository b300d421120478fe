{
  "top": "xpress_top",
  "files": [
    "build/eco/raw_limit/tree/rtl/xpress_sram_256x64.sv",
    "build/eco/raw_limit/tree/rtl/xpress_sram_256x32.sv",
    "build/eco/raw_limit/tree/rtl/xpress_sram_128x64_2p.sv",
    "build/eco/raw_limit/tree/rtl/xpress_clock_gate.sv",
    "build/eco/raw_limit/tree/rtl/xpress_link_in.sv",
    "build/eco/raw_limit/tree/rtl/xpress_hash.sv",
    "build/eco/raw_limit/tree/rtl/xpress_latency_check.sv",
    "build/eco/raw_limit/tree/rtl/xpress_match.sv",
    "build/eco/raw_limit/tree/rtl/xpress_histogram.sv",
    "build/eco/raw_limit/tree/rtl/xpress_count_bins.sv",
    "build/eco/raw_limit/tree/rtl/xpress_code_builder.sv",
    "build/eco/raw_limit/tree/rtl/xpress_token_reader.sv",
    "build/eco/raw_limit/tree/rtl/xpress_bit_packer.sv",
    "build/eco/raw_limit/tree/rtl/xpress_out_drain.sv",
    "build/eco/raw_limit/tree/rtl/xpress_encoder.sv",
    "build/eco/raw_limit/tree/rtl/xpress_engine_ctrl.sv",
    "build/eco/raw_limit/tree/rtl/xpress_engine.sv",
    "build/eco/raw_limit/tree/rtl/xpress_sync.sv",
    "build/eco/raw_limit/tree/rtl/xpress_csr.sv",
    "build/eco/raw_limit/tree/rtl/xpress_event_counters.sv",
    "build/eco/raw_limit/tree/rtl/xpress_dispatch.sv",
    "build/eco/raw_limit/tree/rtl/xpress_order_fifo.sv",
    "build/eco/raw_limit/tree/rtl/xpress_merge.sv",
    "build/eco/raw_limit/tree/rtl/xpress_link_slice.sv",
    "build/eco/raw_limit/tree/rtl/xpress_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpress_top_tb",
    "files": [
      "build/eco/raw_limit/tree/tb/xpress_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/raw_limit/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=backpressure +seed=1 +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=backpressure +seed=2 +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=order +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=misframe +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=counters +set=engine +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=reset +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=ctl_reset +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=registers +cases=build/eco/raw_limit/tree/tests/cases"
    ]
  },
  "spec": "build/eco/raw_limit/tree/doc/specification.rst",
  "model": "build/eco/raw_limit/tree/model/xpress_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "xpress_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xpress_top/setup.tcl",
    "sdc": [
      "constraints/xpress_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Xpress Compression Algorithm [MS-XCA], sections 2.1 and 2.2",
      "A Scalable High-Bandwidth Architecture for Lossless Compression on FPGAs, section II.C",
      "ITU-T T.81, Annex K.3",
      "In-Place Calculation of Minimum-Redundancy Codes (Moffat and Katajainen)"
    ]
  }
}
