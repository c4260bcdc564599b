`timescale 1ns/1ps

module interval_reader (
  input  logic        clk,
  input  logic        ready,
  output logic        valid,
  output logic [10:0] address,
  input  int          mode,
  input  logic [10:0] fixed_address,
  input  int          seed,
  output int          sweep_accepted
);

  localparam int OFF        = 0;
  localparam int SWEEP      = 1;
  localparam int SEQUENTIAL = 2;
  localparam int FIXED      = 3;
  localparam int RANDOM     = 4;

  logic [31:0] state;
  bit          seeded;
  int          current_mode;
  logic [10:0] next_address;

  initial begin
    valid = 1'b0;
    address = '0;
    sweep_accepted = 0;
    seeded = 0;
    current_mode = OFF;
    next_address = '0;
  end

  function automatic logic [31:0] random_word();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  always @(posedge clk) begin
    if (!seeded) begin
      state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
      seeded = 1;
    end

    // a new mode restarts the address sequence
    if (mode != current_mode) begin
      current_mode = mode;
      next_address = (mode == FIXED) ? fixed_address : 11'd0;
      if (mode == SWEEP)
        sweep_accepted = 0;
    end else if (valid && ready === 1'b1) begin
      if (mode == SWEEP)
        sweep_accepted++;
      if (mode == SWEEP || mode == SEQUENTIAL)
        next_address = next_address + 11'd1;
    end

    case (current_mode)
      SWEEP: begin
        valid <= (sweep_accepted < 2048);
        address <= next_address;
      end
      SEQUENTIAL: begin
        valid <= 1'b1;
        address <= next_address;
      end
      FIXED: begin
        valid <= 1'b1;
        address <= fixed_address;
      end
      RANDOM: begin
        logic [31:0] word;
        word = random_word();
        valid <= word[31];
        address <= word[10:0];
      end
      default: begin
        valid <= 1'b0;
        address <= next_address;
      end
    endcase
  end

endmodule
