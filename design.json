{
  "top": "cavern_mts",
  "files": [
    "rtl/mts_ahb_regs.v",
    "rtl/mts_bitonic.v",
    "rtl/mts_cdc.v",
    "rtl/mts_chunk_buffers.v",
    "rtl/mts_clock_gate.v",
    "rtl/mts_continuity.v",
    "rtl/mts_merge_arbiter.v",
    "rtl/mts_merge_node.v",
    "rtl/mts_merge_way.v",
    "rtl/mts_merger.v",
    "rtl/mts_pass_seq.v",
    "rtl/mts_row_out.v",
    "rtl/mts_run_writer.v",
    "rtl/mts_slot_buffer.v",
    "rtl/mts_sram.v",
    "rtl/mts_sync.v",
    "rtl/mts_trace_in.v",
    "rtl/cavern_mts.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cavern_mts_tb",
    "files": [
      "tb/cavern_mts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=3",
      "+test=errors",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_handshake",
      "+test=reset_both +seed=5",
      "+test=cases",
      "+test=reset_random +first=both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_random +first=core +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_random +first=fabric +seed=13 +verilator+rand+reset+2 +verilator+seed+13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mts_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
