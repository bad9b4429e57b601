{
  "top": "edec",
  "files": [
    "rtl/edec_sram_256x128.sv",
    "rtl/edec_sram_256x256.sv",
    "rtl/edec_clock_gate.sv",
    "rtl/edec_sync.sv",
    "rtl/edec_reset_sync.sv",
    "rtl/edec_bit_reader.sv",
    "rtl/edec_huffman_decoder.sv",
    "rtl/edec_fse_decoder.sv",
    "rtl/edec_literal_packer.sv",
    "rtl/edec_sequence_packer.sv",
    "rtl/edec_lane_control.sv",
    "rtl/edec_lane.sv",
    "rtl/edec_distributor.sv",
    "rtl/edec_drain.sv",
    "rtl/edec_ring_node.sv",
    "rtl/edec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edec_tb",
    "files": [
      "tb/edec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/basic.hex",
      "tests/cases/workload.hex",
      "tests/cases/malformed.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=malformed",
      "+test=stall_lit",
      "+test=stall_seq",
      "+test=executor",
      "+test=lanes",
      "+test=cycles",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/edec_func.sdc"
    ]
  },
  "goal": {
    "figure": "symbols_per_kcycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 8878, Zstandard Compression and the 'application/zstd' Media Type"
    ]
  }
}
