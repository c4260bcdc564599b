module copy_unit (
  input  logic               clk,
  input  logic               reset,

  input  logic               start,
  output logic               copy_done,
  output logic               clear_done,

  // read with clear of one word in every partition
  output logic               operation_valid,
  output logic [1:0]         operation_bank,
  output logic [7:0]         operation_row,
  input  logic [3:0]         return_valid,
  input  logic [3:0][53:0]   return_data,

  // interval table write port
  output logic               write_valid,
  output logic               write_all,
  output logic [1:0]         write_pair,
  output logic [7:0]         write_row,
  output logic [107:0]       write_even,
  output logic [107:0]       write_odd
);

  logic       copying;
  logic       reading;
  logic [9:0] read_index;
  logic [9:0] write_index;
  logic       clearing;
  logic [7:0] clear_row;
  logic       returned;

  // clear of the whole table after reset, every memory in parallel
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // word reads, words 4i to 4i + 3 in cycle i
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (reading && read_index == 10'd1023) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_index <= '0;
    end else if (reading) begin
      read_index <= read_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    operation_bank <= read_index[1:0];
    operation_row <= read_index[9:2];
  end

  // words 4i and 4i + 1 form interval word 2i, words 4i + 2 and 4i + 3 word 2i + 1
  always_ff @(posedge clk) begin
    if (reset) begin
      copying <= 1'b0;
    end else if (start) begin
      copying <= 1'b1;
    end else if (copy_done) begin
      copying <= 1'b0;
    end
  end

  assign returned = copying && return_valid[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_all <= 1'b0;
    end else begin
      write_valid <= clearing || returned;
      write_all <= clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_index <= '0;
    end else if (returned) begin
      write_index <= write_index + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    write_pair <= write_index[1:0];
    write_row <= clearing ? clear_row : write_index[9:2];
  end

  // the data stays zero outside the copy, which is what the clear writes
  always_ff @(posedge clk) begin
    write_even <= returned ? {return_data[1], return_data[0]} : '0;
    write_odd <= returned ? {return_data[3], return_data[2]} : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_done <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      copy_done <= write_valid && !write_all && (write_pair == 2'd3) && (write_row == 8'd255);
      clear_done <= clear_done || (write_all && (write_row == 8'd255));
    end
  end

  returns_together: assert property (@(posedge clk) disable iff (reset) copying |-> return_valid == 4'd0 || return_valid == 4'hf);
  bank_rotates: assert property (@(posedge clk) disable iff (reset) operation_valid && $past(operation_valid) |-> operation_bank != $past(operation_bank));
  no_return_while_clearing: assert property (@(posedge clk) disable iff (reset) clearing |-> !returned);

endmodule
