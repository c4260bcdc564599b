module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] memory [0:255];

  // a write stores the word, where the kit's model ORs it in. The read data
  // goes unknown at an edge without a select, so that a late use shows up.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
