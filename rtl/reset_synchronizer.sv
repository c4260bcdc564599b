module reset_synchronizer #(
  parameter int PORT_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  output logic                   reset,
  output logic [PORT_COPIES-1:0] port_reset
);

  logic                   first_asserted;
  logic                   second_asserted;
  logic                   reset_register;
  logic [PORT_COPIES-1:0] port_register;

  // Both flops clear asynchronously, so QN reads 1 while reset is asserted.
  // They stay off the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN(first_asserted),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN(second_asserted),
    .D(~first_asserted),
    .RESETN(rst_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  // The port gates take their own copies of the registered reset, one for
  // each edge with ports, so the core's reset tree stays off the output paths.
  always_ff @(posedge clk) begin
    reset_register <= second_asserted;
    port_register <= {PORT_COPIES{second_asserted}};
  end

  // test mode hands the reset straight to the tester
  assign reset = test_mode ? ~rst_n : reset_register;
  assign port_reset = test_mode ? {PORT_COPIES{~rst_n}} : port_register;

endmodule
