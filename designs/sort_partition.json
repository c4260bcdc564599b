{
  "top": "sort_partition",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/egress_stage.sv",
    "rtl/histogram_bank.sv",
    "rtl/histogram_ram.sv",
    "rtl/ingress_switch.sv",
    "rtl/lane_buffer.sv",
    "rtl/parameter_table.sv",
    "rtl/pixel_queue.sv",
    "rtl/point_generator.sv",
    "rtl/quantizer.sv",
    "rtl/ray_unit.sv",
    "rtl/scale_translate.sv",
    "rtl/scatter_stage.sv",
    "rtl/sort_partition.sv",
    "rtl/sync_fifo.sv",
    "rtl/table_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "voxel_sorter_tb",
    "files": [
      "rtl/ahb_slave.sv",
      "rtl/bit_synchronizer.sv",
      "rtl/channel_pipeline.sv",
      "rtl/config_broadcast.sv",
      "rtl/copy_unit.sv",
      "rtl/crossbar.sv",
      "rtl/dispatcher.sv",
      "rtl/frame_controller.sv",
      "rtl/interval_ram.sv",
      "rtl/interval_read_port.sv",
      "rtl/interval_table.sv",
      "rtl/partition_channel.sv",
      "rtl/prefix_unit.sv",
      "rtl/register_file.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/scatter_pipeline.sv",
      "rtl/staging_register.sv",
      "rtl/voxel_sorter.sv",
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
    ],
    "instance": "dut.u_partition0"
  },
  "spec": "doc/plan.rst",
  "model": "model/voxel_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sort_partition/settings.tcl",
    "sdc": [
      "constraints/sort_partition_func.sdc"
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
