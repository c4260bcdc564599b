module frame_controller (
  input  logic        clk,
  input  logic        reset,

  // frame ports
  input  logic        frame_start,
  input  logic        frame_release,
  output logic        frame_busy,
  output logic        frame_done,
  output logic        frame_parity,
  output logic        interval_ready,

  // units
  input  logic [2:0]  camera_count,
  output logic [2:0]  active_camera_count,
  output logic        broadcast_start,
  output logic        broadcast_full,
  output logic [1:0]  broadcast_phase,
  input  logic        broadcast_done,
  output logic        dispatch_start,
  input  logic        dispatch_first,
  input  logic        dispatch_done,
  input  logic        credits_home,
  output logic        prefix_start,
  input  logic        prefix_done,
  output logic        copy_start,
  input  logic        copy_done,
  input  logic        clear_done,
  input  logic [3:0]  partition_idle,
  input  logic        scatter_empty,

  // register file
  output logic        load_phase,
  input  logic        ignored_starts_clear,
  output logic [2:0]  phase,
  output logic        table_released,
  output logic [15:0] ignored_starts,
  output logic [15:0] frame_count,
  output logic [23:0] pass1_cycles,
  output logic [23:0] pass2_cycles
);

  // phase words of the configuration bus
  localparam logic [1:0] WORD_IDLE = 2'd0;
  localparam logic [1:0] WORD_PASS1 = 2'd1;
  localparam logic [1:0] WORD_PASS2 = 2'd2;
  localparam logic [1:0] WORD_TABLE = 2'd3;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    LOAD,
    PASS1,
    PREFIX_WORD,
    PREFIX,
    PASS2_WORD,
    PASS2,
    COPY_WORD,
    COPY_WAIT,
    COPY,
    DONE_WORD,
    DONE,
    DONE_PULSE
  } state_type;

  state_type   state;
  state_type   state_next;
  logic        accept;
  logic        quiet;
  logic [2:0]  window;
  logic        seen_empty;
  logic        counting;
  logic [23:0] pass_cycles;
  logic [23:0] pass_cycles_next;
  logic        pass1_end;
  logic        pass2_end;
  logic        finish;

  assign accept = frame_start && !frame_busy;

  // a pass is empty after eight quiet cycles in a row, because partition
  // status reaches here through registers and lags the credits
  assign quiet = dispatch_done && credits_home && (&partition_idle) && scatter_empty;
  assign seen_empty = quiet && (window == 3'd7);

  always_ff @(posedge clk) begin
    if (reset || !quiet) begin
      window <= '0;
    end else if (window != 3'd7) begin
      window <= window + 3'd1;
    end
  end

  // phase sequence
  always_comb begin
    state_next = state;
    broadcast_start = 1'b0;
    broadcast_full = 1'b0;
    broadcast_phase = WORD_IDLE;
    dispatch_start = 1'b0;
    prefix_start = 1'b0;
    copy_start = 1'b0;
    pass1_end = 1'b0;
    pass2_end = 1'b0;
    finish = 1'b0;
    case (state)
      CLEAR: begin
        if (clear_done && seen_empty) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (accept) begin
          state_next = LOAD;
          broadcast_start = 1'b1;
          broadcast_full = 1'b1;
          broadcast_phase = WORD_PASS1;
        end
      end
      LOAD: begin
        if (broadcast_done) begin
          state_next = PASS1;
          dispatch_start = 1'b1;
        end
      end
      PASS1: begin
        if (seen_empty) begin
          state_next = PREFIX_WORD;
          broadcast_start = 1'b1;
          broadcast_phase = WORD_TABLE;
          pass1_end = 1'b1;
        end
      end
      PREFIX_WORD: begin
        if (broadcast_done) begin
          state_next = PREFIX;
          prefix_start = 1'b1;
        end
      end
      PREFIX: begin
        if (prefix_done) begin
          state_next = PASS2_WORD;
          broadcast_start = 1'b1;
          broadcast_phase = WORD_PASS2;
        end
      end
      PASS2_WORD: begin
        if (broadcast_done) begin
          state_next = PASS2;
          dispatch_start = 1'b1;
        end
      end
      PASS2: begin
        if (seen_empty) begin
          state_next = COPY_WORD;
          broadcast_start = 1'b1;
          broadcast_phase = WORD_TABLE;
          pass2_end = 1'b1;
        end
      end
      COPY_WORD: begin
        if (broadcast_done) begin
          state_next = COPY_WAIT;
        end
      end
      COPY_WAIT: begin
        if (table_released) begin
          state_next = COPY;
          copy_start = 1'b1;
        end
      end
      COPY: begin
        if (copy_done) begin
          state_next = DONE_WORD;
          broadcast_start = 1'b1;
          broadcast_phase = WORD_IDLE;
        end
      end
      DONE_WORD: begin
        if (broadcast_done) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (scatter_empty) begin
          state_next = DONE_PULSE;
          finish = 1'b1;
        end
      end
      DONE_PULSE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= CLEAR;
    end else begin
      state <= state_next;
    end
  end

  // frame ports
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_busy <= 1'b1;
      frame_done <= 1'b0;
      frame_parity <= 1'b0;
      interval_ready <= 1'b0;
    end else begin
      frame_busy <= (state_next != IDLE);
      frame_done <= finish;
      if (accept) begin
        frame_parity <= !frame_parity;
      end
      // The clear's end is decoded here, not from state_next, whose shared decode
      // holds the frame_start accept and would put this register in that cone.
      if ((state == CLEAR && clear_done && seen_empty) || (state == COPY && copy_done)) begin
        interval_ready <= 1'b1;
      end else if (copy_start) begin
        interval_ready <= 1'b0;
      end
    end
  end

  // the table goes to the reader at frame_done and comes back with frame_release
  always_ff @(posedge clk) begin
    if (reset) begin
      table_released <= 1'b1;
    end else if (finish) begin
      table_released <= 1'b0;
    end else if (frame_release) begin
      table_released <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      active_camera_count <= camera_count;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset || ignored_starts_clear) begin
      ignored_starts <= '0;
    end else if (frame_start && frame_busy && ignored_starts != 16'hffff) begin
      ignored_starts <= ignored_starts + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count <= '0;
    end else if (finish) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // pass length, from the first pixel sent to the cycle in which the pass is seen empty
  assign pass_cycles_next = pass_cycles + 24'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
    end else if (dispatch_first) begin
      counting <= 1'b1;
    end else if (pass1_end || pass2_end) begin
      counting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_first) begin
      pass_cycles <= 24'd1;
    end else if (counting) begin
      pass_cycles <= pass_cycles_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass1_cycles <= '0;
      pass2_cycles <= '0;
    end else if (pass1_end) begin
      pass1_cycles <= pass_cycles_next;
    end else if (pass2_end) begin
      pass2_cycles <= pass_cycles_next;
    end
  end

  // status
  always_comb begin
    case (state)
      CLEAR: phase = 3'd7;
      IDLE: phase = 3'd0;
      LOAD: phase = 3'd1;
      PASS1: phase = 3'd2;
      PREFIX_WORD: phase = 3'd3;
      PREFIX: phase = 3'd3;
      PASS2_WORD: phase = 3'd4;
      PASS2: phase = 3'd4;
      COPY_WORD: phase = 3'd5;
      COPY_WAIT: phase = 3'd5;
      COPY: phase = 3'd5;
      default: phase = 3'd6;
    endcase
  end

  // the register file's read multiplexer switches on this, so it is a register
  always_ff @(posedge clk) begin
    if (reset) begin
      load_phase <= 1'b0;
    end else begin
      load_phase <= (state_next == LOAD);
    end
  end

  busy_only_outside_idle: assert property (@(posedge clk) disable iff (reset) frame_busy == (state != IDLE));
  done_after_drain: assert property (@(posedge clk) disable iff (reset) frame_done |-> scatter_empty);
  copy_after_release: assert property (@(posedge clk) disable iff (reset) copy_start |-> table_released);

endmodule
