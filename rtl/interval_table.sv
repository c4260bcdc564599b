module interval_table (
  input  logic                clk,
  input  logic                reset,

  // read port, from its input register
  input  logic                read_valid,
  input  logic [10:0]         read_address,

  // write port from the copy unit
  input  logic                write_valid,
  input  logic                write_all,
  input  logic [1:0]          write_pair,
  input  logic [7:0]          write_row,
  input  logic [107:0]        write_even,
  input  logic [107:0]        write_odd,

  output logic [7:0][107:0]   read_data
);

  for (genvar ram = 0; ram < 8; ram++) begin : g_ram
    logic         read_select;
    logic         write_select;
    // verilator lint_off UNUSEDSIGNAL
    logic [127:0] ram_read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign read_select = read_valid && (read_address[2:0] == 3'(ram));
    assign write_select = write_valid && (write_all || (write_pair == 2'(ram / 2)));

    interval_ram u_interval_ram (
      .clk(clk),
      .select(read_select || write_select),
      .write(write_select),
      .address(write_select ? write_row : read_address[10:3]),
      .write_data({20'd0, (ram % 2 == 1) ? write_odd : write_even}),
      .read_data(ram_read_data)
    );

    assign read_data[ram] = ram_read_data[107:0];
  end

  // the read port is closed whenever the copy or the clear writes
  read_write_exclusive: assert property (@(posedge clk) disable iff (reset) !(read_valid && write_valid));

endmodule
