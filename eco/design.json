{
  "top": "cavern_mts",
  "files": [
    "build/eco/src/rtl/mts_ahb_regs.v",
    "build/eco/src/rtl/mts_bitonic.v",
    "build/eco/src/rtl/mts_cdc.v",
    "build/eco/src/rtl/mts_chunk_buffers.v",
    "build/eco/src/rtl/mts_clock_gate.v",
    "build/eco/src/rtl/mts_continuity.v",
    "build/eco/src/rtl/mts_merge_arbiter.v",
    "build/eco/src/rtl/mts_merge_node.v",
    "build/eco/src/rtl/mts_merge_way.v",
    "build/eco/src/rtl/mts_merger.v",
    "build/eco/src/rtl/mts_pass_seq.v",
    "build/eco/src/rtl/mts_row_out.v",
    "build/eco/src/rtl/mts_run_writer.v",
    "build/eco/src/rtl/mts_slot_buffer.v",
    "build/eco/src/rtl/mts_sram.v",
    "build/eco/src/rtl/mts_sync.v",
    "build/eco/src/rtl/mts_trace_in.v",
    "build/eco/src/rtl/cavern_mts.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "build/eco/src/tb/cavern_mts_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
      "+test=cases +case_dir=build/eco/src/tests/cases",
      "+test=reset_random +first=both +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_random +first=core +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_random +first=fabric +seed=13 +verilator+rand+reset+2 +verilator+seed+13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/mts_model.py",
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
