module histogram_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [27:0] increment,
  input  logic        increment_empty,
  output logic        increment_pop,
  input  logic        pass2,
  input  logic        table_written,
  input  logic        phase_written,
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_row,
  input  logic [53:0] table_data,
  output logic [53:0] read_data,
  input  logic        record_full,
  output logic        record_push,
  output logic [35:0] record,
  output logic        busy
);

  logic        bank_clk;
  logic        enable;
  logic        invalidate;

  logic        clearing;
  logic [7:0]  clear_row;

  logic        held_valid;
  logic [7:0]  held_row;
  logic [53:0] held_data;

  logic        pending_valid;
  logic [7:0]  pending_row;
  logic [1:0]  pending_field;
  logic [17:0] pending_index;

  logic [7:0]  increment_row;
  logic [1:0]  increment_field;
  logic [17:0] increment_index;
  logic        hit;

  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [53:0] ram_write_data;
  logic [9:0]  unused_spare;

  logic [53:0] held_merged;
  logic [17:0] held_position;
  logic [53:0] read_merged;
  logic [17:0] read_position;

  function automatic logic [53:0] merge(input logic [53:0] word, input logic [1:0] field);
    logic [53:0] result;
    result = word;
    for (int index = 0; index < 3; index++) begin
      if (field == 2'(index)) begin
        result[18*index+:18] = word[18*index+:18] + 18'd1;
      end
    end
    return result;
  endfunction

  function automatic logic [17:0] position(input logic [53:0] word, input logic [1:0] field);
    logic [17:0] result;
    case (field)
      2'd0: result = word[17:0];
      2'd1: result = word[35:18];
      default: result = word[53:36];
    endcase
    return result;
  endfunction

  assign increment_index = increment[27:10];
  assign increment_field = increment[9:8];
  assign increment_row = increment[7:0];
  assign invalidate = table_written || phase_written;

  // one increment a cycle, and none while a miss writes back
  assign hit = held_valid && (held_row == increment_row);
  assign increment_pop = !increment_empty && !pending_valid && !clearing && !table_valid && !(pass2 && record_full);

  assign held_merged = merge(held_data, increment_field);
  assign held_position = position(held_data, increment_field);
  assign read_merged = merge(read_data, pending_field);
  assign read_position = position(read_data, pending_field);

  // records of pass 2
  assign record_push = pass2 && (pending_valid || (increment_pop && hit));
  assign record = pending_valid ? {read_position, pending_index} : {held_position, increment_index};

  // single port
  always_comb begin
    ram_select = 1'b0;
    ram_write = 1'b0;
    ram_address = increment_row;
    ram_write_data = held_merged;
    if (clearing) begin
      ram_select = 1'b1;
      ram_write = 1'b1;
      ram_address = clear_row;
      ram_write_data = '0;
    end else if (table_valid) begin
      ram_select = 1'b1;
      ram_write = table_write;
      ram_address = table_row;
      ram_write_data = table_data;
    end else if (pending_valid) begin
      ram_select = 1'b1;
      ram_write = 1'b1;
      ram_address = pending_row;
      ram_write_data = read_merged;
    end else if (increment_pop) begin
      ram_select = 1'b1;
      ram_write = hit;
    end
  end

  histogram_ram u_ram (
    .clk        (bank_clk),
    .select     (ram_select),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({10'b0, ram_write_data}),
    .read_data  ({unused_spare, read_data})
  );

  // bank pipeline clock
  assign enable = !increment_empty || pending_valid || clearing || table_valid || invalidate;
  assign busy = pending_valid || clearing;

  clock_gate u_clock_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // clear of every row after reset
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= 8'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // miss in flight
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= increment_pop && !hit;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (increment_pop && !hit) begin
      pending_row <= increment_row;
      pending_field <= increment_field;
      pending_index <= increment_index;
    end
  end

  // held word
  always_ff @(posedge bank_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (invalidate) begin
      held_valid <= 1'b0;
    end else if (pending_valid) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (pending_valid) begin
      held_row <= pending_row;
      held_data <= read_merged;
    end else if (increment_pop && hit) begin
      held_data <= held_merged;
    end
  end

  held_invalid_after_table_write: assert property (@(posedge clk) disable iff (reset) table_written |=> !held_valid);
  no_record_when_full: assert property (@(posedge clk) disable iff (reset) record_push |-> !record_full);

endmodule
