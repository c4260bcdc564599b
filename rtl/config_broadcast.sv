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
  logic [7:0] word_index;
  logic       fetch_valid;
  logic       fetch_phase;
  logic [6:0] fetch_address;
  logic [2:0] settle;

  // register behind each configuration word, depth words read in pairs
  function automatic logic [127:0][7:0] word_indexes();
    logic [127:0][7:0] indexes;
    indexes = '0;
    for (int camera = 0; camera < 6; camera++) begin
      for (int element = 0; element < 9; element++) begin
        indexes[9 * camera + element] = 8'(64 + 16 * camera + element);
      end
      for (int axis = 0; axis < 3; axis++) begin
        indexes[54 + 3 * camera + axis] = 8'(64 + 16 * camera + 9 + axis);
      end
    end
    for (int pair = 0; pair < 24; pair++) begin
      indexes[72 + pair] = 8'(192 + 2 * pair);
    end
    for (int bound = 0; bound < 4; bound++) begin
      indexes[96 + bound] = 8'(6 + bound);
    end
    indexes[100] = 8'd5;
    return indexes;
  endfunction

  localparam logic [127:0][7:0] WORD_INDEX = word_indexes();

  assign word_index = WORD_INDEX[word];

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

  // register index, then the word read through it
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      fetch_valid <= active;
      cfg_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      fetch_phase <= phase_next;
      fetch_address <= word;
      register_index <= word_index;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      cfg_address <= fetch_phase ? PHASE_ADDRESS : fetch_address;
      cfg_data <= fetch_phase ? {30'd0, phase_word} : register_value;
    end
  end

  // completion after the phase word has settled
  always_ff @(posedge clk) begin
    if (reset) begin
      settle <= '0;
    end else if (fetch_valid && fetch_phase) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 0) begin
      settle <= settle - 3'd1;
    end
  end

  assign done = (settle == 3'd1);

  broadcast_range: assert property (@(posedge clk) disable iff (reset) active && !phase_next |-> word <= LAST_WORD);

endmodule
