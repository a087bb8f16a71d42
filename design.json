{
  "top": "nozzle_monitor",
  "files": [
    "rtl/booth_digits.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/completion_queue.sv",
    "rtl/config_ring.sv",
    "rtl/control_registers.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/early_end_queue.sv",
    "rtl/extractor.sv",
    "rtl/ingress.sv",
    "rtl/reciprocal_table.sv",
    "rtl/record_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/result_queue.sv",
    "rtl/ring_decoder.sv",
    "rtl/square_root.sv",
    "rtl/state_bank.sv",
    "rtl/sync_cell.sv",
    "rtl/tracker_lane.sv",
    "rtl/window_sequencer.sv",
    "rtl/nozzle_monitor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "nozzle_monitor_tb",
    "files": [
      "model/nozzle_arithmetic.sv",
      "model/nozzle_monitor_model.sv",
      "tb/nozzle_monitor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=ring",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure",
      "+test=cases",
      "+test=workload",
      "+test=markers",
      "+test=load"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nozzle_monitor_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
