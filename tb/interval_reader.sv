`timescale 1ns/1ps
`default_nettype none

module interval_reader (
  input  logic        clk,
  input  logic        ready,
  output logic        valid,
  output logic [10:0] address,
  input  int          mode,
  input  logic [10:0] fixed_address,
  input  int          seed,
  output int          sweep_accepted,
  output int          pairs_done,
  output int          pairs_split
);

  localparam int OFF        = 0;
  localparam int SWEEP      = 1;
  localparam int SEQUENTIAL = 2;
  localparam int FIXED      = 3;
  localparam int RANDOM     = 4;
  localparam int PAIRS      = 5;
  localparam int PAIR_COUNT = 2048;

  logic [31:0] state;
  bit          seeded;
  int          current_mode;
  logic [10:0] next_address;
  int          pair_index;
  int          pair_step;

  initial begin
    valid = 1'b0;
    address = '0;
    sweep_accepted = 0;
    pairs_done = 0;
    pairs_split = 0;
    pair_index = 0;
    pair_step = 0;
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

  // pairs 0 to 1023 read 2k then 2k + 1, pairs 1024 to 2046 read 2k + 1 then
  // 2k + 2, and the last reads 2047 then 0
  function automatic logic [10:0] pair_address(input int index, input bit second);
    int word;
    if (index < 1024)
      word = 2 * index + int'(second);
    else if (index < PAIR_COUNT - 1)
      word = 2 * (index - 1024) + 1 + int'(second);
    else
      word = second ? 0 : 2047;
    return word[10:0];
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
      if (mode == PAIRS) begin
        pairs_done = 0;
        pairs_split = 0;
        pair_index = 0;
        pair_step = 0;
      end
    end else if (mode == PAIRS) begin
      // A pair counts only when its two reads are taken at consecutive edges,
      // and a pair that ready splits is counted and read again.
      if (!valid) begin
        if (pair_step == 2)
          pair_index++;
        pair_step = 0;
      end else if (ready === 1'b1) begin
        pair_step++;
        if (pair_step == 2)
          pairs_done++;
      end else if (pair_step == 1) begin
        pairs_split++;
        pair_step = 0;
      end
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
      PAIRS: begin
        valid <= (pair_step < 2 && pair_index < PAIR_COUNT);
        address <= pair_address(pair_index, pair_step == 1);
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

`default_nettype wire
