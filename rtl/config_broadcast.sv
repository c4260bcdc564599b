module config_broadcast (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic        full,
  input  logic [1:0]  phase,
  output logic        done,

  // staging registers through the register file's read multiplexer
  output logic [7:0]  register_index,
  input  logic [31:0] register_value,

  output logic        cfg_valid,
  output logic [6:0]  cfg_address,
  output logic [31:0] cfg_data
);

  localparam logic [6:0] LAST_WORD = 7'd100;
  localparam logic [6:0] PHASE_ADDRESS = 7'd127;

  // cycles from the phase word leaving here until every partition has taken it
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic       active;
  logic       phase_next;
  logic [6:0] word;
  logic [1:0] phase_word;
  logic [2:0] settle;

  // register behind each configuration word; depth words are read in pairs
  always_comb begin
    register_index = '0;
    for (int camera = 0; camera < 6; camera++) begin
      for (int element = 0; element < 9; element++) begin
        if (word == 7'(9 * camera + element)) begin
          register_index = 8'(64 + 16 * camera + element);
        end
      end
      for (int axis = 0; axis < 3; axis++) begin
        if (word == 7'(54 + 3 * camera + axis)) begin
          register_index = 8'(64 + 16 * camera + 9 + axis);
        end
      end
    end
    for (int pair = 0; pair < 24; pair++) begin
      if (word == 7'(72 + pair)) begin
        register_index = 8'(192 + 2 * pair);
      end
    end
    for (int bound = 0; bound < 4; bound++) begin
      if (word == 7'(96 + bound)) begin
        register_index = 8'(6 + bound);
      end
    end
    if (word == LAST_WORD) begin
      register_index = 8'h05;
    end
  end

  // word sequence, then the phase word
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      phase_next <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      phase_next <= !full;
    end else if (active) begin
      if (phase_next) begin
        active <= 1'b0;
        phase_next <= 1'b0;
      end else if (word == LAST_WORD) begin
        phase_next <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word <= '0;
      phase_word <= phase;
    end else if (active) begin
      word <= word + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      cfg_address <= phase_next ? PHASE_ADDRESS : word;
      cfg_data <= phase_next ? {30'd0, phase_word} : register_value;
    end
  end

  // completion after the phase word has settled
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if (active && phase_next) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 0) begin
      settle <= settle - 3'd1;
    end
  end

  assign done = (settle == 3'd1);

  broadcast_range: assert property (@(posedge clk) disable iff (reset) active && !phase_next |-> word <= LAST_WORD);

endmodule
