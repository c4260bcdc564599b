`timescale 1ns/1ps
`default_nettype none

module scatter_sink #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        core_run,
  input  logic        armed,
  input  logic        valid,
  input  logic [35:0] data,
  output logic        ready,
  input  int          mode,
  input  logic        hold,
  input  int          seed,
  output int          error_count
);

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;

  logic [31:0] state;
  int          stall_left;
  int          run_left;
  bit          waiting;
  logic [35:0] waiting_data;
  bit          seeded;

  initial begin
    ready = 1'b1;
    stall_left = 0;
    run_left = 0;
    waiting = 0;
    waiting_data = '0;
    error_count = 0;
    seeded = 0;
  end

  function automatic int random_below(input int limit);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return int'(state % 32'(limit));
  endfunction

  function automatic void fail(input string message);
    $display("%0t ERROR scatter%0d: %s", $realtime, CHANNEL, message);
    error_count++;
  endfunction

  always @(posedge clk) begin
    if (!seeded) begin
      state = 32'h9E3779B9 ^ (32'(CHANNEL + 1) * 32'h85EBCA6B) ^ (32'(seed) * 32'hC2B2AE35);
      seeded = 1;
    end

    // valid and data held until the record moves, except at reset
    if (armed && core_run && waiting) begin
      if (valid !== 1'b1)
        fail("valid dropped before the record moved");
      else if (data !== waiting_data)
        fail($sformatf("data changed while waiting: %h to %h", waiting_data, data));
    end
    waiting = armed && core_run && valid === 1'b1 && !ready;
    waiting_data = data;

    // ready pattern
    if (hold) begin
      ready <= 1'b0;
    end else if (mode == RANDOM) begin
      if (stall_left > 0) begin
        stall_left--;
        ready <= 1'b0;
      end else if (run_left > 0) begin
        run_left--;
        ready <= 1'b1;
      end else begin
        stall_left = random_below(8);
        run_left = random_below(12);
        ready <= 1'b0;
      end
    end else begin
      ready <= 1'b1;
    end
  end

endmodule

`default_nettype wire
