{
  "top": "himachal_fc",
  "files": [
    "build/himachal_fc_eco1/src/rtl/hfc_pkg.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_command_pkg.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_bank.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_bank_bitmap.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_bank_compare.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_bank_pending.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_bank_slot_check.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_bank_walker.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_bridge_core.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_bridge_ring.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_clock_gate.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_config.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_ages.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_event.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_kick.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_learn_queue.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_lfsr.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_locks.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_path.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_port.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_ring.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_slot.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_engine_window.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_hash.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_hash_stage.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_lookup_port.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_merge.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_ready_control.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_request_xbar.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_reset_sync.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_reset_tree.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_return_xbar.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_ring_station.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_sram_256x128.sv",
    "build/himachal_fc_eco1/src/rtl/hfc_sync.sv",
    "build/himachal_fc_eco1/src/rtl/himachal_fc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "hfc_tb",
    "files": [
      "build/himachal_fc_eco1/src/tb/hfc_tb_pkg.sv",
      "build/himachal_fc_eco1/src/tb/hfc_ref_model.sv",
      "build/himachal_fc_eco1/src/tb/hfc_ring_agent.sv",
      "build/himachal_fc_eco1/src/tb/hfc_tb.sv"
    ],
    "inc": [
      "build/himachal_fc_eco1/src/tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=learn",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_reset_out",
      "+test=review",
      "+test=second_review",
      "+test=workload",
      "+test=parity",
      "+test=bypass",
      "+test=bypass_resets,rewrite_hit,bitmap_move,reset_request"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/himachal_fc_eco1/src/tb/hfc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "hfc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/himachal_fc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_insert_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}