module config_broadcast (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  start,
  input  logic                  full,
  input  logic [1:0]            phase,
  output logic                  done,

  input  logic [5:0][8:0][15:0] camera_matrix,
  input  logic [5:0][2:0][23:0] camera_translation,
  input  logic [47:0][15:0]     depth,
  input  logic [23:0]           x_min,
  input  logic [23:0]           y_min,
  input  logic [23:0]           z_min,
  input  logic [23:0]           z_max,
  input  logic [3:0]            cell_shift,

  output logic                  cfg_valid,
  output logic [6:0]            cfg_address,
  output logic [31:0]           cfg_data
);

  localparam logic [6:0] LAST_WORD = 7'd100;
  localparam logic [6:0] PHASE_ADDRESS = 7'd127;

  // cycles from the phase word leaving here until every partition has taken it
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic                  active;
  logic                  phase_next;
  logic [6:0]            word;
  logic [1:0]            phase_word;
  logic [2:0]            settle;
  logic [127:0][31:0]    words;

  // configuration word map
  always_comb begin
    words = '0;
    for (int camera = 0; camera < 6; camera++) begin
      for (int element = 0; element < 9; element++) begin
        words[9 * camera + element][15:0] = camera_matrix[camera][element];
      end
      for (int axis = 0; axis < 3; axis++) begin
        words[54 + 3 * camera + axis][23:0] = camera_translation[camera][axis];
      end
    end
    for (int pair = 0; pair < 24; pair++) begin
      words[72 + pair] = {depth[2 * pair + 1], depth[2 * pair]};
    end
    words[96][23:0] = x_min;
    words[97][23:0] = y_min;
    words[98][23:0] = z_min;
    words[99][23:0] = z_max;
    words[100][3:0] = cell_shift;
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
      cfg_data <= phase_next ? {30'd0, phase_word} : words[word];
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
