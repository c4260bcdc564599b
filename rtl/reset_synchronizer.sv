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

  // test mode bypass
  // The select is built from kit cells, which synthesis keeps as placed, so
  // rst_n can't be folded into the logic behind it and test_mode = 0 cuts it
  // at the AO22 in timing and crossing checks.
  logic functional_mode;
  logic raw_reset;

  INVx1_ASAP7_75t_R u_functional_mode (
    .Y(functional_mode),
    .A(test_mode)
  );

  INVx1_ASAP7_75t_R u_raw_reset (
    .Y(raw_reset),
    .A(rst_n)
  );

  AO22x1_ASAP7_75t_R u_reset_select (
    .Y(reset),
    .A1(test_mode),
    .A2(raw_reset),
    .B1(functional_mode),
    .B2(reset_register)
  );

  for (genvar copy = 0; copy < PORT_COPIES; copy++) begin : g_port
    AO22x1_ASAP7_75t_R u_select (
      .Y(port_reset[copy]),
      .A1(test_mode),
      .A2(raw_reset),
      .B1(functional_mode),
      .B2(port_register[copy])
    );
  end

endmodule
