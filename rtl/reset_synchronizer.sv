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
  logic                   reset_register_n;
  logic [PORT_COPIES-1:0] port_register_n;
  logic                   functional_mode;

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
  // The copies are held inverted for the select cells below.
  always_ff @(posedge clk) begin
    reset_register_n <= ~second_asserted;
    port_register_n <= {PORT_COPIES{~second_asserted}};
  end

  // test mode bypass
  // Each output is one kit AOI22 cell, reset = test_mode ? ~rst_n : register.
  // Synthesis keeps it as placed, so rst_n never folds into the logic behind
  // it, and test_mode = 0 cuts rst_n at the cell in the timing and crossing
  // checks. The output nets stay free for the flow to buffer.
  INVx1_ASAP7_75t_R u_functional_mode (
    .Y(functional_mode),
    .A(test_mode)
  );

  AOI22xp5_ASAP7_75t_R u_reset_select (
    .Y(reset),
    .A1(test_mode),
    .A2(rst_n),
    .B1(functional_mode),
    .B2(reset_register_n)
  );

  for (genvar copy = 0; copy < PORT_COPIES; copy++) begin : g_port
    AOI22xp5_ASAP7_75t_R u_select (
      .Y(port_reset[copy]),
      .A1(test_mode),
      .A2(rst_n),
      .B1(functional_mode),
      .B2(port_register_n[copy])
    );
  end

endmodule
