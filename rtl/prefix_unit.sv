module prefix_unit (
  input  logic               clk,
  input  logic               reset,

  input  logic               start,
  output logic               done,

  // at most one read and one write a cycle, each to one partition
  output logic [3:0]         read_valid,
  output logic [1:0]         read_bank,
  output logic [7:0]         read_row,
  output logic [3:0]         write_valid,
  output logic [1:0]         write_bank,
  output logic [7:0]         write_row,
  output logic [53:0]        write_data,
  input  logic [3:0]         return_valid,
  input  logic [3:0][53:0]   return_data
);

  // cycles from the last write leaving here until it is in its bank
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  logic        reading;
  logic [11:0] read_word;
  logic        summing;
  logic [11:0] return_word;
  logic        returned;
  logic [53:0] returned_data;

  logic        fields_valid;
  logic [11:0] fields_word;
  logic [53:0] fields;

  logic        partial_valid;
  logic [11:0] partial_word;
  logic [17:0] partial_first;
  logic [17:0] partial_second;
  logic [17:0] partial_total;

  logic [17:0] sum;
  logic [53:0] offsets;
  logic [3:0]  drain;

  logic [3:0]      operation_valid;
  logic [3:0][1:0] operation_bank;

  // reads in cell order, word w to partition w mod 4 in cycle w
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (reading && read_word == 12'd4095) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_word <= '0;
    end else if (reading) begin
      read_word <= read_word + 12'd1;
    end
  end

  // read data returns in word order, one partition at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      summing <= 1'b0;
    end else if (start) begin
      summing <= 1'b1;
    end else if (done) begin
      summing <= 1'b0;
    end
  end

  assign returned = summing && (return_valid != 4'd0);

  always_comb begin
    returned_data = '0;
    for (int partition = 0; partition < 4; partition++) begin
      if (return_valid[partition]) begin
        returned_data = returned_data | return_data[partition];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      return_word <= '0;
    end else if (returned) begin
      return_word <= return_word + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fields_valid <= 1'b0;
    end else begin
      fields_valid <= returned;
    end
  end

  always_ff @(posedge clk) begin
    fields_word <= return_word;
    fields <= returned_data;
  end

  // partial sums within the word
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= fields_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_word <= fields_word;
    partial_first <= fields[17:0];
    partial_second <= fields[17:0] + fields[35:18];
    partial_total <= fields[17:0] + fields[35:18] + fields[53:36];
  end

  // running sum over the words
  assign offsets = {sum + partial_second, sum + partial_first, sum};

  always_ff @(posedge clk) begin
    if (start) begin
      sum <= '0;
    end else if (partial_valid) begin
      sum <= sum + partial_total;
    end
  end

  // one operation per partition per cycle; a write lands two cycles after
  // the partition's read slot, so it never meets a read or its own bank
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
      write_valid <= '0;
    end else begin
      read_valid <= reading ? 4'(1 << read_word[1:0]) : 4'd0;
      write_valid <= partial_valid ? 4'(1 << partial_word[1:0]) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_word[3:2];
    read_row <= read_word[11:4];
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      write_bank <= partial_word[3:2];
      write_row <= partial_word[11:4];
      write_data <= offsets;
    end
  end

  // slot rule at each partition's table port
  function automatic logic banks_apart(input logic [3:0] valid, input logic [3:0][1:0] bank, input logic [3:0] previous_valid, input logic [3:0][1:0] previous_bank);
    logic apart;
    apart = 1'b1;
    for (int partition = 0; partition < 4; partition++) begin
      if (valid[partition] && previous_valid[partition] && bank[partition] == previous_bank[partition]) begin
        apart = 1'b0;
      end
    end
    return apart;
  endfunction

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      operation_valid[partition] = read_valid[partition] || write_valid[partition];
      operation_bank[partition] = read_valid[partition] ? read_bank : write_bank;
    end
  end

  write_in_free_slot: assert property (@(posedge clk) disable iff (reset) (read_valid & write_valid) == 4'd0);
  bank_spacing: assert property (@(posedge clk) disable iff (reset) banks_apart(operation_valid, operation_bank, $past(operation_valid), $past(operation_bank)));
  return_order: assert property (@(posedge clk) disable iff (reset) summing && returned |-> return_valid == 4'(1 << return_word[1:0]));

  // done once the last start offset has reached its bank
  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (partial_valid && partial_word == 12'd4095) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 0) begin
      drain <= drain - 4'd1;
    end
  end

  assign done = (drain == 4'd1);

  one_return: assert property (@(posedge clk) disable iff (reset) summing |-> $onehot0(return_valid));

endmodule
