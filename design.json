{
  "top": "cluster_refiner",
  "files": [
    "rtl/refiner_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/saturating_counter.sv",
    "rtl/sram_weights.sv",
    "rtl/sram_nodes.sv",
    "rtl/sram_edges.sv",
    "rtl/ahb_slave.sv",
    "rtl/control_core.sv",
    "rtl/control_unit.sv",
    "rtl/slot_timer.sv",
    "rtl/node_loader.sv",
    "rtl/attribute_store.sv",
    "rtl/pair_sequencer.sv",
    "rtl/engine_live_register.sv",
    "rtl/engine_features.sv",
    "rtl/engine_booth_digits.sv",
    "rtl/engine_multiple.sv",
    "rtl/engine_carry_save.sv",
    "rtl/engine_carry_save_tree.sv",
    "rtl/engine_hidden_partial.sv",
    "rtl/engine_row_sum.sv",
    "rtl/engine_quantize.sv",
    "rtl/engine_output_partial.sv",
    "rtl/edge_engine.sv",
    "rtl/merge_unit.sv",
    "rtl/cluster_builder.sv",
    "rtl/cluster_refiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "fab_clk",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "refiner_tb",
    "files": [
      "model/refiner_model.sv",
      "tb/refiner_stimulus.sv",
      "tb/refiner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=small +seed=2",
      "+test=overflow +seed=3",
      "+test=arithmetic +seed=4",
      "+test=sync +seed=5",
      "+test=run_control +seed=6",
      "+test=registers +seed=7",
      "+test=core_reset +seed=8",
      "+test=fab_reset +seed=9",
      "+test=fab_race +seed=10",
      "+test=power_up +seed=11",
      "+test=edges_dropped +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/refiner_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
