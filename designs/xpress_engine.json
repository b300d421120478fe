{
  "top": "xpress_engine",
  "files": [
    "rtl/xpress_sram_256x64.sv",
    "rtl/xpress_sram_256x32.sv",
    "rtl/xpress_sram_128x64_2p.sv",
    "rtl/xpress_clock_gate.sv",
    "rtl/xpress_link_in.sv",
    "rtl/xpress_hash.sv",
    "rtl/xpress_latency_check.sv",
    "rtl/xpress_match.sv",
    "rtl/xpress_histogram.sv",
    "rtl/xpress_count_bins.sv",
    "rtl/xpress_code_builder.sv",
    "rtl/xpress_token_reader.sv",
    "rtl/xpress_bit_packer.sv",
    "rtl/xpress_out_drain.sv",
    "rtl/xpress_encoder.sv",
    "rtl/xpress_engine_ctrl.sv",
    "rtl/xpress_engine.sv"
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
      "tb/xpress_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=cases +part=0 +parts=3",
      "+test=cases +part=1 +parts=3",
      "+test=cases +part=2 +parts=3",
      "+test=workload",
      "+test=back_to_back",
      "+test=escapes +set=top",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +set=workload",
      "+test=reset",
      "+test=force_raw +pages=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpress_model.py",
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
