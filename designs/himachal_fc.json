{
  "top": "himachal_fc",
  "files": [
    "rtl/hfc_pkg.sv",
    "rtl/hfc_command_pkg.sv",
    "rtl/hfc_bank.sv",
    "rtl/hfc_bank_bitmap.sv",
    "rtl/hfc_bank_compare.sv",
    "rtl/hfc_bank_pending.sv",
    "rtl/hfc_bank_slot_check.sv",
    "rtl/hfc_bank_walker.sv",
    "rtl/hfc_bridge_core.sv",
    "rtl/hfc_bridge_ring.sv",
    "rtl/hfc_clock_gate.sv",
    "rtl/hfc_config.sv",
    "rtl/hfc_engine.sv",
    "rtl/hfc_engine_ages.sv",
    "rtl/hfc_engine_event.sv",
    "rtl/hfc_engine_kick.sv",
    "rtl/hfc_engine_learn_queue.sv",
    "rtl/hfc_engine_lfsr.sv",
    "rtl/hfc_engine_locks.sv",
    "rtl/hfc_engine_path.sv",
    "rtl/hfc_engine_port.sv",
    "rtl/hfc_engine_ring.sv",
    "rtl/hfc_engine_slot.sv",
    "rtl/hfc_engine_window.sv",
    "rtl/hfc_hash.sv",
    "rtl/hfc_hash_stage.sv",
    "rtl/hfc_lookup_port.sv",
    "rtl/hfc_merge.sv",
    "rtl/hfc_ready_control.sv",
    "rtl/hfc_request_xbar.sv",
    "rtl/hfc_reset_sync.sv",
    "rtl/hfc_reset_tree.sv",
    "rtl/hfc_return_xbar.sv",
    "rtl/hfc_ring_station.sv",
    "rtl/hfc_sram_256x128.sv",
    "rtl/hfc_sync.sv",
    "rtl/himachal_fc.sv"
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
      "tb/hfc_tb_pkg.sv",
      "tb/hfc_ref_model.sv",
      "tb/hfc_ring_agent.sv",
      "tb/hfc_tb.sv"
    ],
    "inc": [
      "tests/cases"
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
      "+test=rewrite_hit,bitmap_move,reset_request"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/hfc_ref_model.sv",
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