{
  "top": "fp_top",
  "files": [
    "rtl/fp_pkg.sv",
    "rtl/lib/fp_clock_gate.sv",
    "rtl/lib/fp_sync_bit.sv",
    "rtl/lib/fp_reset_sync.sv",
    "rtl/lib/fp_sram_256x64.sv",
    "rtl/lib/fp_sram_128x64.sv",
    "rtl/tile/fp_accumulator_file.sv",
    "rtl/tile/fp_accumulator_port.sv",
    "rtl/tile/fp_axial_merge.sv",
    "rtl/tile/fp_boundary_mapper.sv",
    "rtl/tile/fp_cell_overlap.sv",
    "rtl/tile/fp_mapper_seed_table.sv",
    "rtl/tile/fp_multiply_lane.sv",
    "rtl/tile/fp_segment_queue.sv",
    "rtl/tile/fp_span_bounds.sv",
    "rtl/tile/fp_tile.sv",
    "rtl/tile/fp_transaxial_merge.sv",
    "rtl/tile/fp_view_registers.sv",
    "rtl/tile/fp_voxel_queue.sv",
    "rtl/top/fp_ahb_slave.sv",
    "rtl/top/fp_broadcast.sv",
    "rtl/top/fp_config_bridge.sv",
    "rtl/top/fp_config_distributor.sv",
    "rtl/top/fp_config_registers.sv",
    "rtl/top/fp_drain_join.sv",
    "rtl/top/fp_feeder.sv",
    "rtl/top/fp_result_buffers.sv",
    "rtl/top/fp_result_collector.sv",
    "rtl/top/fp_sequencer.sv",
    "rtl/top/fp_slab_buffers.sv",
    "rtl/top/fp_slab_writer.sv",
    "rtl/top/fp_sum_egress.sv",
    "rtl/top/fp_top.sv",
    "rtl/top/fp_voxel_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fp_tb",
    "files": [
      "tb/fp_ahb_master.sv",
      "tb/fp_stream_sender.sv",
      "tb/fp_sums_checker.sv",
      "tb/fp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_drain",
      "+test=pass_end_miss",
      "+test=view_change",
      "+test=clipped_stacks",
      "+test=saturate",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb_protocol",
      "+test=stream_edges",
      "+test=backpressure +seed=1 +case=id_register",
      "+test=backpressure +seed=2 +case=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fp_model.py",
  "macros": [
    "fp_tile",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "flow/constraints/fp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
