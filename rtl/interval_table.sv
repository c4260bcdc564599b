module interval_table #(
  parameter bit WIDE_RAM = 1'b0
) (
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

  // Word a stands at row a[10:3] in one of eight SRAMs of 128 bits, chosen by
  // a[2:0], or with WIDE_RAM in one of four of 256 bits, chosen by a[2:1],
  // with the even word of the pair in the low half. Only one of the two loops
  // below is built, so the base keeps its instance names.
  localparam int NARROW_RAMS = WIDE_RAM ? 0 : 8;
  localparam int WIDE_RAMS = WIDE_RAM ? 4 : 0;

  // one word a row
  for (genvar ram = 0; ram < NARROW_RAMS; ram++) begin : g_ram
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

  // an even and odd pair a row
  for (genvar ram = 0; ram < WIDE_RAMS; ram++) begin : g_wide_ram
    logic         read_select;
    logic         write_select;
    // verilator lint_off UNUSEDSIGNAL
    logic [255:0] ram_read_data;
    // verilator lint_on UNUSEDSIGNAL

    assign read_select = read_valid && (read_address[2:1] == 2'(ram));
    assign write_select = write_valid && (write_all || (write_pair == 2'(ram)));

    interval_ram_wide u_interval_ram (
      .clk(clk),
      .select(read_select || write_select),
      .write(write_select),
      .address(write_select ? write_row : read_address[10:3]),
      .write_data({40'd0, write_odd, write_even}),
      .read_data(ram_read_data)
    );

    assign read_data[2 * ram] = ram_read_data[107:0];
    assign read_data[2 * ram + 1] = ram_read_data[215:108];
  end

  // the read port is closed whenever the copy or the clear writes
  read_write_exclusive: assert property (@(posedge clk) disable iff (reset) !(read_valid && write_valid));

endmodule
