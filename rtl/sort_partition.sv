module sort_partition #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         cfg_valid,
  input  logic [6:0]   cfg_address,
  input  logic [31:0]  cfg_data,
  input  logic         pixel_valid,
  input  logic [36:0]  pixel_data,
  output logic         pixel_credit,
  output logic [3:0]   egress_valid,
  output logic [119:0] egress_data,
  input  logic [3:0]   egress_credit,
  input  logic [3:0]   ingress_valid,
  input  logic [119:0] ingress_data,
  output logic [3:0]   ingress_credit,
  output logic         scatter_valid,
  output logic [35:0]  scatter_data,
  input  logic         scatter_credit,
  input  logic         table_valid,
  input  logic         table_write,
  input  logic         table_clear,
  input  logic [1:0]   table_bank,
  input  logic [7:0]   table_row,
  input  logic [53:0]  table_data,
  output logic         table_read_valid,
  output logic [53:0]  table_read_data,
  output logic         status_idle
);

  // input registers at the pins
  logic         reset_q;
  logic         cfg_valid_q;
  logic [6:0]   cfg_address_q;
  logic [31:0]  cfg_data_q;
  logic         pixel_valid_q;
  logic [36:0]  pixel_data_q;
  logic [3:0]   egress_credit_q;
  logic [3:0]   ingress_valid_q;
  logic [119:0] ingress_data_q;
  logic         scatter_credit_q;
  logic         table_valid_q;
  logic         table_write_q;
  logic         table_clear_q;
  logic [1:0]   table_bank_q;
  logic [7:0]   table_row_q;
  logic [53:0]  table_data_q;

  logic test_enable;
  logic unused_scan;

  // parameters
  logic [15:0] matrix [54];
  logic [23:0] translation_table [18];
  logic [15:0] depth_table [48];
  logic [23:0] x_min;
  logic [23:0] y_min;
  logic [23:0] z_min;
  logic [23:0] z_max;
  logic [3:0]  cell_shift;
  logic [1:0]  phase;
  logic        phase_written;
  logic        pass2;

  // point path
  logic        point_clk;
  logic        point_path_enable;
  logic [36:0] pixel_head;
  logic        pixel_empty;
  logic        pixel_pop;
  logic        ray_ready;
  logic        ray_take;
  logic        ray_busy;
  logic [23:0] ray [3];
  logic [23:0] ray_translation [3];
  logic [17:0] ray_base;
  logic [5:0]  ray_start_bin;
  logic        room;
  logic        issue;
  logic        generator_busy;
  logic        point_valid;
  logic [15:0] point_depth;
  logic [23:0] point_ray [3];
  logic [23:0] point_translation [3];
  logic [17:0] point_index;
  logic        scale_busy;
  logic        sum_valid;
  logic [27:0] sum [3];
  logic [17:0] sum_index;
  logic        quantizer_busy;
  logic        drop;
  logic        record_valid;
  logic [1:0]  record_destination;
  logic [29:0] record;
  logic        egress_empty;
  logic        credits_home;

  // ingress and banks
  logic [29:0] lane_head [4];
  logic [3:0]  lane_empty;
  logic [3:0]  lane_pop;
  logic [27:0] bank_head [4];
  logic [3:0]  bank_empty;
  logic [3:0]  bank_pop;
  logic        bank_queues_empty;
  logic [3:0]  bank_busy;
  logic [3:0]  table_bank_valid;
  logic [3:0]  table_bank_write;
  logic [7:0]  table_bank_row [4];
  logic [53:0] table_bank_data [4];
  logic        table_written;
  logic [53:0] bank_read_data [4];
  logic [3:0]  record_push;
  logic [35:0] bank_record [4];
  logic [3:0]  record_full;
  logic        scatter_empty;

  logic idle;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_valid_q <= 1'b0;
      pixel_valid_q <= 1'b0;
      egress_credit_q <= 4'b0;
      ingress_valid_q <= 4'b0;
      scatter_credit_q <= 1'b0;
      table_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      pixel_valid_q <= pixel_valid;
      egress_credit_q <= egress_credit;
      ingress_valid_q <= ingress_valid;
      scatter_credit_q <= scatter_credit;
      table_valid_q <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_address_q <= cfg_address;
    cfg_data_q <= cfg_data;
    pixel_data_q <= pixel_data;
    ingress_data_q <= ingress_data;
    table_write_q <= table_write;
    table_clear_q <= table_clear;
    table_bank_q <= table_bank;
    table_row_q <= table_row;
    table_data_q <= table_data;
  end

  // scan chains are stitched in the layout
  assign test_enable = test_mode | scan_enable;
  assign scan_out = 8'b0;
  assign unused_scan = ^scan_in;

  parameter_table u_parameter_table (
    .clk           (clk),
    .reset         (reset_q),
    .write         (cfg_valid_q),
    .address       (cfg_address_q),
    .data          (cfg_data_q),
    .matrix        (matrix),
    .translation   (translation_table),
    .depth         (depth_table),
    .x_min         (x_min),
    .y_min         (y_min),
    .z_min         (z_min),
    .z_max         (z_max),
    .cell_shift    (cell_shift),
    .phase         (phase),
    .phase_written (phase_written)
  );

  assign pass2 = (phase == 2'd2);

  pixel_queue u_pixel_queue (
    .clk       (clk),
    .reset     (reset_q),
    .push      (pixel_valid_q),
    .push_data (pixel_data_q),
    .pop       (pixel_pop),
    .head      (pixel_head),
    .empty     (pixel_empty),
    .credit    (pixel_credit)
  );

  // point path clock
  assign point_path_enable = !pixel_empty || ray_busy || generator_busy || point_valid || scale_busy || quantizer_busy;

  clock_gate u_point_clock_gate (
    .clk         (clk),
    .reset       (reset_q),
    .enable      (point_path_enable),
    .test_enable (test_enable),
    .gated_clk   (point_clk)
  );

  ray_unit u_ray_unit (
    .clk               (point_clk),
    .reset             (reset_q),
    .pixel             (pixel_head),
    .pixel_empty       (pixel_empty),
    .pixel_pop         (pixel_pop),
    .matrix            (matrix),
    .translation_table (translation_table),
    .ready             (ray_ready),
    .take              (ray_take),
    .ray               (ray),
    .translation       (ray_translation),
    .base              (ray_base),
    .start_bin         (ray_start_bin),
    .busy              (ray_busy)
  );

  point_generator u_point_generator (
    .clk               (point_clk),
    .reset             (reset_q),
    .ray_ready         (ray_ready),
    .ray_take          (ray_take),
    .ray_in            (ray),
    .translation_in    (ray_translation),
    .base_in           (ray_base),
    .start_bin_in      (ray_start_bin),
    .depth_table       (depth_table),
    .room              (room),
    .issue             (issue),
    .busy              (generator_busy),
    .point_valid       (point_valid),
    .point_depth       (point_depth),
    .point_ray         (point_ray),
    .point_translation (point_translation),
    .point_index       (point_index)
  );

  scale_translate u_scale_translate (
    .clk               (point_clk),
    .reset             (reset_q),
    .point_valid       (point_valid),
    .point_depth       (point_depth),
    .point_ray         (point_ray),
    .point_translation (point_translation),
    .point_index       (point_index),
    .busy              (scale_busy),
    .sum_valid         (sum_valid),
    .sum               (sum),
    .sum_index         (sum_index)
  );

  quantizer u_quantizer (
    .clk                (point_clk),
    .reset              (reset_q),
    .sum_valid          (sum_valid),
    .sum                (sum),
    .sum_index          (sum_index),
    .x_min              (x_min),
    .y_min              (y_min),
    .z_min              (z_min),
    .z_max              (z_max),
    .cell_shift         (cell_shift),
    .pass2              (pass2),
    .busy               (quantizer_busy),
    .drop               (drop),
    .record_valid       (record_valid),
    .record_destination (record_destination),
    .record             (record)
  );

  egress_stage u_egress_stage (
    .clk                (clk),
    .reset              (reset_q),
    .issue              (issue),
    .drop               (drop),
    .room               (room),
    .record_valid       (record_valid),
    .record_destination (record_destination),
    .record             (record),
    .credit_return      (egress_credit_q),
    .lane_valid         (egress_valid),
    .lane_data          (egress_data),
    .empty              (egress_empty),
    .credits_home       (credits_home)
  );

  // ingress lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_buffer u_lane_buffer (
      .clk       (clk),
      .reset     (reset_q),
      .push      (ingress_valid_q[lane]),
      .push_data (ingress_data_q[30*lane+29:30*lane]),
      .pop       (lane_pop[lane]),
      .head      (lane_head[lane]),
      .empty     (lane_empty[lane]),
      .credit    (ingress_credit[lane])
    );
  end

  ingress_switch #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress_switch (
    .clk        (clk),
    .reset      (reset_q),
    .lane_head  (lane_head),
    .lane_empty (lane_empty),
    .lane_pop   (lane_pop),
    .bank_pop   (bank_pop),
    .bank_head  (bank_head),
    .bank_empty (bank_empty),
    .empty      (bank_queues_empty)
  );

  table_port u_table_port (
    .clk             (clk),
    .reset           (reset_q),
    .operation_valid (table_valid_q),
    .operation_write (table_write_q),
    .operation_clear (table_clear_q),
    .operation_bank  (table_bank_q),
    .operation_row   (table_row_q),
    .operation_data  (table_data_q),
    .bank_valid      (table_bank_valid),
    .bank_write      (table_bank_write),
    .bank_row        (table_bank_row),
    .bank_data       (table_bank_data),
    .written         (table_written),
    .bank_read_data  (bank_read_data),
    .read_valid      (table_read_valid),
    .read_data       (table_read_data)
  );

  // histogram banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    histogram_bank u_histogram_bank (
      .clk             (clk),
      .reset           (reset_q),
      .test_enable     (test_enable),
      .increment       (bank_head[bank]),
      .increment_empty (bank_empty[bank]),
      .increment_pop   (bank_pop[bank]),
      .pass2           (pass2),
      .table_written   (table_written),
      .phase_written   (phase_written),
      .table_valid     (table_bank_valid[bank]),
      .table_write     (table_bank_write[bank]),
      .table_row       (table_bank_row[bank]),
      .table_data      (table_bank_data[bank]),
      .read_data       (bank_read_data[bank]),
      .record_full     (record_full[bank]),
      .record_push     (record_push[bank]),
      .record          (bank_record[bank]),
      .busy            (bank_busy[bank])
    );
  end

  scatter_stage u_scatter_stage (
    .clk           (clk),
    .reset         (reset_q),
    .record_push   (record_push),
    .record        (bank_record),
    .record_full   (record_full),
    .credit_return (scatter_credit_q),
    .scatter_valid (scatter_valid),
    .scatter_data  (scatter_data),
    .empty         (scatter_empty)
  );

  // idle when no work is left and every lane credit is home
  assign idle = !pixel_valid_q
             && pixel_empty
             && !point_path_enable
             && egress_empty
             && (egress_valid == 4'b0)
             && credits_home
             && (ingress_valid_q == 4'b0)
             && (lane_empty == 4'b1111)
             && bank_queues_empty
             && (bank_busy == 4'b0)
             && scatter_empty
             && !scatter_valid;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= idle;
    end
  end

endmodule
