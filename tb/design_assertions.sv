`timescale 1ns/1ps
`default_nettype none

module histogram_bank_assertions (
  input logic       clk,
  input logic       reset,
  input logic       pending_valid,
  input logic [7:0] pending_row,
  input logic       ram_write,
  input logic [7:0] ram_address,
  input logic       clearing,
  input logic       increment_empty,
  input logic       table_valid
);

  // a miss always writes its word back in the next cycle
  miss_written_back: assert property (@(posedge clk) disable iff (reset)
    pending_valid |-> ram_write && (ram_address == pending_row));

  // the clear after reset meets no increment
  no_increment_in_clear: assert property (@(posedge clk) disable iff (reset)
    clearing |-> increment_empty);

  // nor a table access, so only the clear's own writes reach the SRAM
  no_table_access_in_clear: assert property (@(posedge clk) disable iff (reset)
    clearing |-> !table_valid);

endmodule

module ray_unit_assertions (
  input logic clk,
  input logic active,
  input logic pixel_empty,
  input logic issuing,
  input logic done,
  input logic select_valid,
  input logic product_valid
);

  // The point clock stops when the path is idle, so the state that an idle
  // ray unit keeps is sampled at the falling edge after its last clock.
  idle_ray_unit_quiet: assert property (@(negedge clk)
    !active && pixel_empty |-> !issuing && !done && !select_valid && !product_valid);

endmodule

module quantizer_assertions (
  input logic clk,
  input logic reset,
  input logic sum_valid
);

  // the input valid is low at the last edge of every reset
  no_sum_as_reset_ends: assert property (@(posedge clk)
    $fell(reset) |-> !$past(sum_valid));

endmodule

module channel_pipeline_assertions (
  input logic clk,
  input logic reset,
  input logic in_valid
);

  // the input valid is low at the last two edges of every reset
  no_input_as_reset_ends: assert property (@(posedge clk)
    $fell(reset) |-> !$past(in_valid) && !$past(in_valid, 2));

endmodule

module parameter_table_assertions (
  input logic       clk,
  input logic       reset,
  input logic       write,
  input logic [6:0] address,
  input logic [1:0] phase
);

  localparam logic [6:0] DEPTH_FIRST = 7'd72;
  localparam logic [6:0] DEPTH_LAST = 7'd95;

  // a depth address without a write is seen only between frames
  depth_address_idle: assert property (@(posedge clk) disable iff (reset)
    (address >= DEPTH_FIRST) && (address <= DEPTH_LAST) && !write |-> phase == 2'd0);

endmodule

module frame_controller_assertions (
  input logic       clk,
  input logic       reset,
  input logic [3:0] state,
  input logic       broadcast_done
);

  localparam logic [3:0] DONE = 4'd12;

  // no broadcast ends after the last one of a frame
  no_broadcast_in_done: assert property (@(posedge clk) disable iff (reset)
    state == DONE |-> !broadcast_done);

endmodule

module register_file_assertions (
  input logic clk,
  input logic reset,
  input logic acknowledge,
  input logic error,
  input logic count_error
);

  // the request stays put while it is acknowledged
  error_held: assert property (@(posedge clk) disable iff (reset)
    acknowledge |-> error == count_error);

endmodule

module ahb_slave_assertions (
  input logic hclk,
  input logic hresetn,
  input logic transfer,
  input logic ahb_hwrite,
  input logic ahb_hprot_privileged,
  input logic waiting,
  input logic error_first,
  input logic request,
  input logic ahb_hreadyout,
  input logic ahb_hresp
);

  logic accepted;
  logic accepted_user_write = 1'b0;

  assign accepted = transfer && !waiting && !error_first;

  always @(posedge hclk)
    if (accepted)
      accepted_user_write <= ahb_hwrite && !ahb_hprot_privileged;

  // a user write gets the two-cycle ERROR at once
  user_write_error: assert property (@(posedge hclk) disable iff (!hresetn)
    accepted && ahb_hwrite && !ahb_hprot_privileged |=> error_first && !waiting && ahb_hresp && !ahb_hreadyout);

  error_second_cycle: assert property (@(posedge hclk) disable iff (!hresetn)
    error_first |=> !error_first && !waiting && ahb_hresp && ahb_hreadyout);

  // no register file request starts for a user write
  user_write_no_request: assert property (@(posedge hclk) disable iff (!hresetn)
    $rose(request) |-> !accepted_user_write);

endmodule

// A bind whose target module is absent, as in a flattened or gate-level
// design, attaches nothing, so these hold only where the RTL keeps its modules.
bind histogram_bank histogram_bank_assertions u_histogram_bank_assertions (
  .clk             (clk),
  .reset           (reset),
  .pending_valid   (pending_valid),
  .pending_row     (pending_row),
  .ram_write       (ram_write),
  .ram_address     (ram_address),
  .clearing        (clearing),
  .increment_empty (increment_empty),
  .table_valid     (table_valid)
);

bind ray_unit ray_unit_assertions u_ray_unit_assertions (
  .clk           (clk),
  .active        (active),
  .pixel_empty   (pixel_empty),
  .issuing       (issuing),
  .done          (done),
  .select_valid  (select_valid),
  .product_valid (product_valid)
);

bind quantizer quantizer_assertions u_quantizer_assertions (
  .clk       (clk),
  .reset     (reset),
  .sum_valid (sum_valid)
);

bind parameter_table parameter_table_assertions u_parameter_table_assertions (
  .clk     (clk),
  .reset   (reset),
  .write   (write),
  .address (address),
  .phase   (phase)
);

bind channel_pipeline channel_pipeline_assertions u_channel_pipeline_assertions (
  .clk      (clk),
  .reset    (reset),
  .in_valid (in_valid)
);

bind frame_controller frame_controller_assertions u_frame_controller_assertions (
  .clk            (clk),
  .reset          (reset),
  .state          (state),
  .broadcast_done (broadcast_done)
);

bind register_file register_file_assertions u_register_file_assertions (
  .clk         (clk),
  .reset       (reset),
  .acknowledge (acknowledge),
  .error       (error),
  .count_error (count_error)
);

bind ahb_slave ahb_slave_assertions u_ahb_slave_assertions (
  .hclk                 (hclk),
  .hresetn              (hresetn),
  .transfer             (transfer),
  .ahb_hwrite           (ahb_hwrite),
  .ahb_hprot_privileged (ahb_hprot_privileged),
  .waiting              (waiting),
  .error_first          (error_first),
  .request              (request),
  .ahb_hreadyout        (ahb_hreadyout),
  .ahb_hresp            (ahb_hresp)
);

`default_nettype wire
