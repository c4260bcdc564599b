{
  "top": "voxel_sorter_w",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/channel_pipeline.sv",
    "rtl/clock_gate.sv",
    "rtl/config_broadcast.sv",
    "rtl/copy_unit.sv",
    "rtl/crossbar.sv",
    "rtl/dispatcher.sv",
    "rtl/egress_stage.sv",
    "rtl/frame_controller.sv",
    "rtl/histogram_bank.sv",
    "rtl/histogram_ram.sv",
    "rtl/ingress_switch.sv",
    "rtl/interval_ram.sv",
    "rtl/interval_ram_wide.sv",
    "rtl/interval_read_port.sv",
    "rtl/interval_table.sv",
    "rtl/lane_buffer.sv",
    "rtl/parameter_table.sv",
    "rtl/partition_channel.sv",
    "rtl/pixel_queue.sv",
    "rtl/point_generator.sv",
    "rtl/prefix_unit.sv",
    "rtl/quantizer.sv",
    "rtl/ray_unit.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/scale_translate.sv",
    "rtl/scatter_pipeline.sv",
    "rtl/scatter_stage.sv",
    "rtl/sort_partition.sv",
    "rtl/staging_register.sv",
    "rtl/sync_fifo.sv",
    "rtl/table_port.sv",
    "rtl/voxel_sorter.sv",
    "rtl/voxel_sorter_w.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "voxel_sorter_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/interval_reader.sv",
      "tb/scatter_sink.sv",
      "tb/voxel_sorter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=six_camera",
      "+test=back_to_back",
      "+test=one_cell",
      "+test=one_bank",
      "+test=bounds",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets +seed=2",
      "+test=ahb_errors",
      "+test=word_hazard"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/voxel_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "sort_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/voxel_sorter_w/settings.tcl",
    "sdc": [
      "constraints/voxel_sorter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_points_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
