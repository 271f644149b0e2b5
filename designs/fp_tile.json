{
  "top": "fp_tile",
  "files": [
    "rtl/fp_pkg.sv",
    "rtl/lib/fp_clock_gate.sv",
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
    "rtl/tile/fp_voxel_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fp_tb",
    "files": [
      "rtl/lib/fp_sync_bit.sv",
      "rtl/lib/fp_reset_sync.sv",
      "rtl/lib/fp_sram_256x64.sv",
      "rtl/lib/fp_sram_128x64.sv",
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
      "rtl/top/fp_voxel_ingress.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_128x64.sv",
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
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=clipped_stacks",
      "+test=stream_edges",
      "+test=issue_rate",
      "+test=mapper_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "flow/constraints/fp_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
