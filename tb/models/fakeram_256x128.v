// simulation model: a write stores the word, and the read data is unknown
// after any edge without a select, so a late use of it shows up
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
