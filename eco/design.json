{
  "top": "cluster_refiner",
  "files": [
    "build/metal/src/rtl/refiner_pkg.sv",
    "build/metal/src/rtl/cdc_sync.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/gated_register.sv",
    "build/metal/src/rtl/saturating_counter.sv",
    "build/metal/src/rtl/sram_weights.sv",
    "build/metal/src/rtl/sram_nodes.sv",
    "build/metal/src/rtl/sram_edges.sv",
    "build/metal/src/rtl/ahb_slave.sv",
    "build/metal/src/rtl/control_core.sv",
    "build/metal/src/rtl/control_unit.sv",
    "build/metal/src/rtl/slot_timer.sv",
    "build/metal/src/rtl/node_loader.sv",
    "build/metal/src/rtl/attribute_store.sv",
    "build/metal/src/rtl/pair_sequencer.sv",
    "build/metal/src/rtl/engine_live_register.sv",
    "build/metal/src/rtl/engine_features.sv",
    "build/metal/src/rtl/engine_booth_digits.sv",
    "build/metal/src/rtl/engine_multiple.sv",
    "build/metal/src/rtl/engine_carry_save.sv",
    "build/metal/src/rtl/engine_carry_save_tree.sv",
    "build/metal/src/rtl/engine_hidden_partial.sv",
    "build/metal/src/rtl/engine_row_sum.sv",
    "build/metal/src/rtl/engine_quantize.sv",
    "build/metal/src/rtl/engine_output_partial.sv",
    "build/metal/src/rtl/edge_engine.sv",
    "build/metal/src/rtl/merge_unit.sv",
    "build/metal/src/rtl/cluster_builder.sv",
    "build/metal/src/rtl/cluster_refiner.sv"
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
      "build/metal/src/model/refiner_model.sv",
      "build/metal/src/tb/refiner_stimulus.sv",
      "build/metal/src/tb/refiner_tb.sv"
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
  "model": "build/metal/src/model/refiner_model.sv",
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
