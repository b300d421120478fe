{
  "top": "xpress_engine",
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
    "build/eco/raw_limit/tree/rtl/xpress_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xpress_engine_tb",
    "files": [
      "build/eco/raw_limit/tree/tb/xpress_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/raw_limit/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=cases +part=0 +parts=3 +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=cases +part=1 +parts=3 +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=cases +part=2 +parts=3 +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=workload +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=back_to_back +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=escapes +set=top +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=stalls +seed=2 +set=workload +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=reset +cases=build/eco/raw_limit/tree/tests/cases",
      "+test=force_raw +pages=6 +cases=build/eco/raw_limit/tree/tests/cases"
    ]
  },
  "spec": "build/eco/raw_limit/tree/doc/specification.rst",
  "model": "build/eco/raw_limit/tree/model/xpress_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xpress_engine/setup.tcl",
    "sdc": [
      "constraints/xpress_engine.func.sdc"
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
