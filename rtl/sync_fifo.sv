module sync_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and flags
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      count <= count_next;
      empty <= (count_next == '0);
      full <= (count_next == FULL_COUNT);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_index] <= push_data;
    end
  end

  // a depth that is no power of two leaves indexes that never occur
  if (DEPTH == 2 ** INDEX_WIDTH) begin : g_full_range
    assign head = storage[read_index];
  end else begin : g_part_range
    assign head = (read_index <= LAST_INDEX) ? storage[read_index] : '0;
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(push && full)) else $error("sync_fifo: push while full");
      assert (!(pop && empty)) else $error("sync_fifo: pop while empty");
    end
  end

endmodule
