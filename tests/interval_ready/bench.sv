// interval_ready after reset when the pass-empty window closes before the
// clear is done, and when the clear is done first
module interval_ready_tb;
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        clear_done = 1'b0;
  logic        quiet = 1'b0;
  logic        frame_busy;
  logic        frame_done;
  logic        frame_parity;
  logic        interval_ready;
  logic [2:0]  active_camera_count;
  logic        broadcast_start;
  logic        broadcast_full;
  logic [1:0]  broadcast_phase;
  logic        dispatch_start;
  logic        prefix_start;
  logic        copy_start;
  logic        load_phase;
  logic [2:0]  phase;
  logic        table_released;
  logic [15:0] ignored_starts;
  logic [15:0] frame_count;
  logic [23:0] pass1_cycles;
  logic [23:0] pass2_cycles;
  integer      errors = 0;

  frame_controller dut (
    .clk(clk),
    .reset(reset),
    .frame_start(1'b0),
    .frame_release(1'b0),
    .frame_busy(frame_busy),
    .frame_done(frame_done),
    .frame_parity(frame_parity),
    .interval_ready(interval_ready),
    .camera_count(3'd1),
    .active_camera_count(active_camera_count),
    .broadcast_start(broadcast_start),
    .broadcast_full(broadcast_full),
    .broadcast_phase(broadcast_phase),
    .broadcast_done(1'b0),
    .dispatch_start(dispatch_start),
    .dispatch_first(1'b0),
    .dispatch_done(quiet),
    .credits_home(quiet),
    .prefix_start(prefix_start),
    .prefix_done(1'b0),
    .copy_start(copy_start),
    .copy_done(1'b0),
    .clear_done(clear_done),
    .partition_idle({4{quiet}}),
    .scatter_empty(quiet),
    .load_phase(load_phase),
    .ignored_starts_clear(1'b0),
    .phase(phase),
    .table_released(table_released),
    .ignored_starts(ignored_starts),
    .frame_count(frame_count),
    .pass1_cycles(pass1_cycles),
    .pass2_cycles(pass2_cycles)
  );

  always #5 clk = !clk;

  task automatic expect_ready(input logic value, input string where);
    if (interval_ready !== value) begin
      $display("FAIL interval_ready %b, expected %b, %s", interval_ready, value, where);
      errors = errors + 1;
    end
    if (frame_busy !== !value) begin
      $display("FAIL frame_busy %b with interval_ready expected %b, %s", frame_busy, value, where);
      errors = errors + 1;
    end
  endtask

  // The window closes first: quiet for 20 cycles with the clear not done.
  task automatic quiet_first();
    quiet = 1'b1;
    repeat (20) begin
      @(posedge clk);
      #1 expect_ready(1'b0, "quiet, clear not done");
    end
    clear_done = 1'b1;
    @(posedge clk);
    #1 expect_ready(1'b1, "the edge after the clear is done");
  endtask

  // The clear is done first: ready rises at the end of the eighth quiet cycle.
  task automatic clear_first();
    clear_done = 1'b1;
    repeat (5) begin
      @(posedge clk);
      #1 expect_ready(1'b0, "clear done, not quiet");
    end
    quiet = 1'b1;
    repeat (7) begin
      @(posedge clk);
      #1 expect_ready(1'b0, "clear done, quiet window open");
    end
    @(posedge clk);
    #1 expect_ready(1'b1, "clear done, quiet for eight cycles");
  endtask

  task automatic restart();
    reset = 1'b1;
    clear_done = 1'b0;
    quiet = 1'b0;
    repeat (3) @(posedge clk);
    #1 reset = 1'b0;
  endtask

  initial begin
    restart();
    quiet_first();
    restart();
    clear_first();
    if (errors == 0) begin
      $display("INTERVAL-READY PASS");
    end else begin
      $display("INTERVAL-READY FAIL: %0d errors", errors);
    end
    $finish;
  end
endmodule
