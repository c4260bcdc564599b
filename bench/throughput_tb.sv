`timescale 1ns/1ps
`default_nettype none

module throughput_tb;

  localparam int CAMERA_POINTS = 33792;
  localparam int MAX_POINTS    = 6 * CAMERA_POINTS;
  localparam int CELLS         = 12288;
  localparam int WORDS         = 2048;
  localparam int REGISTER_LINES = 512;
  localparam int RESET_LEVELS  = 6;
  localparam int ERROR_LIMIT   = 20;
  localparam int STATES        = 14;
  localparam int DROPPED       = 16'h3FFF;
  localparam int OKAY          = 0;

  localparam logic [31:0] LOCAL_STATUS = 32'h004;
  localparam logic [31:0] PASS1_CYCLES = 32'h034;
  localparam logic [31:0] PASS2_CYCLES = 32'h038;

  // frame controller states, in the order of its enumeration
  localparam int LOAD        = 2;
  localparam int PASS1       = 3;
  localparam int PREFIX_WORD = 4;
  localparam int PREFIX      = 5;
  localparam int PASS2_WORD  = 6;
  localparam int PASS2       = 7;
  localparam int COPY_WAIT   = 9;
  localparam int COPY        = 10;

  localparam int READ_OFF   = 0;
  localparam int READ_SWEEP = 1;

  string  case_name;
  longint watchdog_cycles;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;

  wire         ahb_hresetn;
  wire         ahb_hsel;
  wire  [31:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [2:0]  ahb_hburst;
  wire  [3:0]  ahb_hprot;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        frame_start = 1'b0;
  wire         frame_busy;
  wire         frame_done;
  wire         frame_parity;
  wire  [3:0]  scatter_valid;
  wire  [3:0]  scatter_ready;
  wire  [35:0] scatter_data [4];
  wire         interval_valid;
  wire         interval_ready;
  wire  [10:0] interval_address;
  wire         interval_data_valid;
  wire [107:0] interval_data;
  wire  [39:0] scan_out;

  voxel_sorter dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hburst          (ahb_hburst),
    .ahb_hprot           (ahb_hprot),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .frame_start         (frame_start),
    .frame_release       (1'b0),
    .frame_busy          (frame_busy),
    .frame_done          (frame_done),
    .frame_parity        (frame_parity),
    .scatter0_valid      (scatter_valid[0]),
    .scatter0_ready      (scatter_ready[0]),
    .scatter0_data       (scatter_data[0]),
    .scatter1_valid      (scatter_valid[1]),
    .scatter1_ready      (scatter_ready[1]),
    .scatter1_data       (scatter_data[1]),
    .scatter2_valid      (scatter_valid[2]),
    .scatter2_ready      (scatter_ready[2]),
    .scatter2_data       (scatter_data[2]),
    .scatter3_valid      (scatter_valid[3]),
    .scatter3_ready      (scatter_ready[3]),
    .scatter3_data       (scatter_data[3]),
    .interval_valid      (interval_valid),
    .interval_ready      (interval_ready),
    .interval_address    (interval_address),
    .interval_data_valid (interval_data_valid),
    .interval_data       (interval_data),
    .scan_enable         (1'b0),
    .test_mode           (1'b0),
    .scan_in             (40'h0),
    .scan_out            (scan_out)
  );

  // agents
  int   ahb_errors;
  int   sink_errors [4];
  int   reader_mode = READ_OFF;
  int   sweep_accepted;
  logic sync_first = 1'b0;
  logic sync_second = 1'b0;
  logic core_run = 1'b0;
  bit   armed = 0;

  ahb_master u_ahb (
    .hclk        (hclk),
    .hresetn     (ahb_hresetn),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hburst      (ahb_hburst),
    .hprot       (ahb_hprot),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hrdata      (ahb_hrdata),
    .hresp       (ahb_hresp),
    .error_count (ahb_errors)
  );

  // sinks always ready, so the pass lengths are the design's own
  for (genvar n = 0; n < 4; n++) begin : g_sink
    scatter_sink #(.CHANNEL(n)) u_sink (
      .clk         (clk),
      .core_run    (core_run),
      .armed       (armed),
      .valid       (scatter_valid[n]),
      .data        (scatter_data[n]),
      .ready       (scatter_ready[n]),
      .mode        (0),
      .hold        (1'b0),
      .seed        (0),
      .error_count (sink_errors[n])
    );
  end

  interval_reader u_reader (
    .clk            (clk),
    .ready          (interval_ready),
    .valid          (interval_valid),
    .address        (interval_address),
    .mode           (reader_mode),
    .fixed_address  (11'd0),
    .seed           (0),
    .sweep_accepted (sweep_accepted)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  always @(posedge clk)
    core_run <= sync_second;

  // expected results
  logic [15:0]  cell_memory [0:MAX_POINTS - 1];
  logic [107:0] interval_memory [0:WORDS - 1];
  logic [31:0]  summary_memory [0:2];
  logic [63:0]  register_memory [0:REGISTER_LINES - 1];
  logic [17:0]  end_offset [0:CELLS - 1];
  int           cell_count [0:CELLS - 1];
  int           bank_load [16];
  int           channel_load [4];
  int           points;
  int           kept;

  // scoreboard
  bit     seen_point [0:MAX_POINTS - 1];
  bit     seen_position [0:MAX_POINTS - 1];
  int     seen_count = 0;
  int     channel_seen [4] = '{0, 0, 0, 0};
  int     largest_position = -1;
  int     errors = 0;

  // frame monitor
  longint cycle = 0;
  bit     frame_active = 0;
  bit     frame_finished = 0;
  longint start_cycle;
  longint done_cycle;
  longint state_cycles [STATES];
  longint copy_cycles = 0;
  int     copy_windows = 0;
  bit     ready_previous = 1'b1;

  // interval reads in flight, by return cycle modulo four
  bit           return_expected [4] = '{0, 0, 0, 0};
  logic [10:0]  return_address [4];
  int           reads_matched = 0;

  function automatic void fail(input string message);
    $error("%0t %s", $realtime, message);
    errors++;
  endfunction

  function automatic int total_errors();
    return errors + ahb_errors + sink_errors[0] + sink_errors[1] + sink_errors[2] + sink_errors[3];
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  // case files and the loads that they put on banks and channels
  task automatic load_case();
    string folder;
    int    total;
    int    busiest_bank;
    int    busiest_channel;

    folder = {"tests/cases/", case_name, "/"};
    foreach (cell_memory[i])
      cell_memory[i] = 16'hFFFF;
    foreach (interval_memory[i])
      interval_memory[i] = {108{1'bx}};
    foreach (register_memory[i])
      register_memory[i] = {64{1'bx}};
    summary_memory = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    if (!file_exists({folder, "cells.hex"}) || !file_exists({folder, "interval.hex"})
        || !file_exists({folder, "summary.hex"}) || !file_exists({folder, "registers.hex"})) begin
      fail({"case files missing in ", folder});
      finish_run();
    end
    $readmemh({folder, "cells.hex"}, cell_memory);
    $readmemh({folder, "interval.hex"}, interval_memory);
    $readmemh({folder, "summary.hex"}, summary_memory);
    $readmemh({folder, "registers.hex"}, register_memory);

    points = int'(summary_memory[1]);
    kept = int'(summary_memory[2]);
    if (summary_memory[0] < 1 || summary_memory[0] > 6 || points != int'(summary_memory[0]) * CAMERA_POINTS
        || kept > points) begin
      fail($sformatf("case %s: summary %h %h %h is not consistent", case_name, summary_memory[0],
                     summary_memory[1], summary_memory[2]));
      finish_run();
    end

    foreach (cell_count[c])
      cell_count[c] = 0;
    foreach (bank_load[b])
      bank_load[b] = 0;
    foreach (channel_load[n])
      channel_load[n] = 0;
    total = 0;
    for (int p = 0; p < points; p++) begin
      int word;
      if (cell_memory[p] == 16'(DROPPED))
        continue;
      if ($isunknown(cell_memory[p]) || cell_memory[p] >= 16'(CELLS)) begin
        fail($sformatf("case %s: cells.hex line %0d holds %h", case_name, p, cell_memory[p]));
        finish_run();
      end
      word = int'(cell_memory[p]) / 3;
      cell_count[cell_memory[p]]++;
      bank_load[word % 16]++;
      channel_load[word % 4]++;
      total++;
    end

    // the end offsets must follow from the cells
    for (int c = 0; c < CELLS; c++) begin
      logic [17:0] finish;
      logic [17:0] start;
      finish = interval_memory[c / 6][18 * (c % 6) +: 18];
      start = (c == 0) ? 18'd0 : end_offset[c - 1];
      end_offset[c] = finish;
      if ($isunknown(finish) || finish < start || int'(finish - start) != cell_count[c]) begin
        fail($sformatf("case %s: interval.hex end offset %0d of cell %0d does not match %0d points after %0d",
                       case_name, finish, c, cell_count[c], start));
        finish_run();
      end
    end
    if (total != kept || int'(end_offset[CELLS - 1]) != kept) begin
      fail($sformatf("case %s: %0d kept points in cells.hex, %0d in the summary", case_name, total, kept));
      finish_run();
    end

    busiest_bank = 0;
    for (int b = 1; b < 16; b++)
      if (bank_load[b] > bank_load[busiest_bank])
        busiest_bank = b;
    busiest_channel = 0;
    for (int n = 1; n < 4; n++)
      if (channel_load[n] > channel_load[busiest_channel])
        busiest_channel = n;
    $display("case %s: %0d cameras, %0d points, %0d kept", case_name, summary_memory[0], points, kept);
    $display("records per channel %0d %0d %0d %0d, busiest channel %0d with %0d (%0.2f%%)", channel_load[0],
             channel_load[1], channel_load[2], channel_load[3], busiest_channel, channel_load[busiest_channel],
             100.0 * real'(channel_load[busiest_channel]) / real'(kept));
    $display("busiest bank: partition %0d bank %0d with %0d increments (%0.2f%%)", busiest_bank % 4,
             busiest_bank / 4, bank_load[busiest_bank], 100.0 * real'(bank_load[busiest_bank]) / real'(kept));
  endtask

  task automatic register_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int status;
    int waits;
    u_ahb.transfer(write, address, wdata, 3'd2, status, waits, rdata);
    if (status != OKAY)
      fail($sformatf("%s of %h ended with status %0d", write ? "write" : "read", address, status));
  endtask

  // every write of the case, then each read back
  task automatic program_registers();
    logic [31:0] rdata;
    int          writes;
    bit          ended;

    ended = 0;
    for (writes = 0; writes < REGISTER_LINES; writes++) begin
      if (register_memory[writes][63:32] == 32'hFFFF_FFFF) begin
        ended = 1;
        break;
      end
      if ($isunknown(register_memory[writes])) begin
        fail($sformatf("case %s: registers.hex line %0d unreadable", case_name, writes));
        finish_run();
      end
      register_access(1'b1, register_memory[writes][63:32], register_memory[writes][31:0], rdata);
    end
    if (!ended) begin
      fail($sformatf("case %s: registers.hex has no end line", case_name));
      finish_run();
    end
    for (int line = 0; line < writes; line++) begin
      register_access(1'b0, register_memory[line][63:32], 32'h0, rdata);
      if (rdata !== register_memory[line][31:0])
        fail($sformatf("register %h read %h, written %h", register_memory[line][63:32], rdata,
                       register_memory[line][31:0]));
    end
    $display("%0d register writes read back", writes);
  endtask

  function automatic void take_record(input int channel, input logic [35:0] data);
    int point;
    int position;
    int cell_index;
    int start;
    int finish;
    if ($isunknown(data)) begin
      fail($sformatf("scatter%0d record unknown: %h", channel, data));
      return;
    end
    if (!frame_active) begin
      fail($sformatf("scatter%0d record %h outside the frame", channel, data));
      return;
    end
    point = int'(data[17:0]);
    position = int'(data[35:18]);
    if (point >= points) begin
      fail($sformatf("scatter%0d point index %0d beyond %0d points", channel, point, points));
      return;
    end
    cell_index = int'(cell_memory[point]);
    if (cell_index == DROPPED) begin
      fail($sformatf("scatter%0d point %0d is a dropped point", channel, point));
      return;
    end
    if ((cell_index / 3) % 4 != channel)
      fail($sformatf("scatter%0d point %0d of cell %0d belongs to channel %0d", channel, point, cell_index,
                     (cell_index / 3) % 4));
    finish = int'(end_offset[cell_index]);
    start = (cell_index == 0) ? 0 : int'(end_offset[cell_index - 1]);
    if (position < start || position >= finish)
      fail($sformatf("scatter%0d point %0d of cell %0d at position %0d outside %0d to %0d", channel, point,
                     cell_index, position, start, finish - 1));
    else if (seen_position[position])
      fail($sformatf("scatter%0d position %0d written twice", channel, position));
    else
      seen_position[position] = 1;
    if (seen_point[point])
      fail($sformatf("scatter%0d point %0d sent twice", channel, point));
    seen_point[point] = 1;
    seen_count++;
    channel_seen[channel]++;
    if (position > largest_position)
      largest_position = position;
  endfunction

  // frame, records and interval reads, sampled at each clk edge
  always @(posedge clk) begin
    int index;
    int state;

    if (armed && $isunknown({frame_busy, frame_done, scatter_valid, interval_ready, interval_data_valid}))
      fail($sformatf("control output unknown: busy %b done %b valid %b ready %b data_valid %b", frame_busy,
                     frame_done, scatter_valid, interval_ready, interval_data_valid));

    if (frame_active) begin
      state = int'(dut.u_frame_controller.state);
      if (state < STATES)
        state_cycles[state]++;
      else
        fail($sformatf("frame controller in state %0d", state));
      if (interval_ready === 1'b0) begin
        copy_cycles++;
        if (ready_previous)
          copy_windows++;
      end
      if (frame_done === 1'b1) begin
        done_cycle = cycle;
        frame_active = 0;
        frame_finished = 1;
      end
    end else if (armed && frame_done === 1'b1) begin
      fail("frame_done outside the frame");
    end
    ready_previous = (interval_ready !== 1'b0);

    if (armed && frame_start === 1'b1 && frame_busy === 1'b0 && !frame_active && !frame_finished) begin
      frame_active = 1;
      start_cycle = cycle;
    end

    for (int n = 0; n < 4; n++)
      if (armed && scatter_valid[n] === 1'b1 && scatter_ready[n] === 1'b1)
        take_record(n, scatter_data[n]);

    // read data three cycles after the read is accepted
    index = int'(cycle % 4);
    if (armed) begin
      if (return_expected[index]) begin
        if (interval_data_valid !== 1'b1)
          fail($sformatf("interval read of word %0d not returned three cycles after it was accepted",
                         return_address[index]));
        else if (interval_data !== interval_memory[return_address[index]])
          fail($sformatf("interval word %0d read %h, expected %h", return_address[index], interval_data,
                         interval_memory[return_address[index]]));
        else
          reads_matched++;
      end else if (interval_data_valid !== 1'b0) begin
        fail("interval_data_valid without a read accepted three cycles before");
      end
    end
    return_expected[index] = 0;
    if (armed && interval_valid && interval_ready === 1'b1) begin
      index = int'((cycle + 3) % 4);
      return_expected[index] = 1;
      return_address[index] = interval_address;
    end

    cycle = cycle + 1;
    if (total_errors() >= ERROR_LIMIT)
      finish_run();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle));
      finish_run();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_frame();
    logic [31:0] status;
    logic [31:0] pass1;
    logic [31:0] pass2;
    longint      span;
    longint      other;
    real         rate;

    // the core leaves reset and clears its banks
    for (int i = 0; frame_busy !== 1'b0; i++) begin
      if (i > 1000) begin
        fail("frame_busy still high 1,000 cycles after reset");
        finish_run();
      end
      @(posedge clk);
    end
    for (int i = 0; i <= 100; i++) begin
      register_access(1'b0, LOCAL_STATUS, 32'h0, status);
      if (status[0] === 1'b0)
        break;
      if (i == 100) begin
        fail("LOCAL_STATUS still shows the core in reset");
        finish_run();
      end
    end

    program_registers();

    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    wait_cycles(2);
    if (!frame_active && !frame_finished) begin
      fail("frame_start not accepted while frame_busy was low");
      finish_run();
    end
    while (!frame_finished)
      @(posedge clk);

    // the records, then the table through the interval port
    if (seen_count != kept)
      fail($sformatf("frame_done with %0d of %0d records (per channel %0d %0d %0d %0d)", seen_count, kept,
                     channel_seen[0], channel_seen[1], channel_seen[2], channel_seen[3]));
    if (seen_count > 0 && largest_position != seen_count - 1)
      fail($sformatf("largest position %0d with %0d records", largest_position, seen_count));
    if (copy_windows != 1)
      fail($sformatf("interval_ready low in %0d windows during the frame", copy_windows));
    @(negedge clk);
    reader_mode = READ_SWEEP;
    wait_cycles(3);
    while (sweep_accepted < WORDS)
      @(posedge clk);
    wait_cycles(4);
    @(negedge clk);
    reader_mode = READ_OFF;
    if (reads_matched != WORDS)
      fail($sformatf("table sweep matched %0d of %0d words", reads_matched, WORDS));
    $display("frame records and all %0d interval words match the case", WORDS);

    // cycle counts
    register_access(1'b0, PASS1_CYCLES, 32'h0, pass1);
    register_access(1'b0, PASS2_CYCLES, 32'h0, pass2);
    span = done_cycle - start_cycle;
    if (pass1 == 0 || pass2 == 0 || longint'(pass1) + longint'(pass2) > span) begin
      fail($sformatf("PASS1_CYCLES %0d and PASS2_CYCLES %0d against a frame of %0d cycles", pass1, pass2, span));
      finish_run();
    end
    other = span - longint'(pass1) - longint'(pass2) - state_cycles[PREFIX] - copy_cycles;
    rate = 2.0 * real'(points) / real'(pass1 + pass2);
    $display("controller states: load %0d, pass 1 %0d, prefix word %0d, prefix %0d, pass 2 word %0d, pass 2 %0d, copy wait %0d, copy %0d",
             state_cycles[LOAD], state_cycles[PASS1], state_cycles[PREFIX_WORD], state_cycles[PREFIX],
             state_cycles[PASS2_WORD], state_cycles[PASS2], state_cycles[COPY_WAIT], state_cycles[COPY]);
    $display("THROUGHPUT pass1 %0d", pass1);
    $display("THROUGHPUT prefix %0d", state_cycles[PREFIX]);
    $display("THROUGHPUT pass2 %0d", pass2);
    $display("THROUGHPUT copy %0d", copy_cycles);
    $display("THROUGHPUT other %0d", other);
    $display("THROUGHPUT frame %0d", span);
    $display("THROUGHPUT points_per_cycle %0.3f", rate);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "six_camera_road";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    foreach (seen_point[i])
      seen_point[i] = 0;
    foreach (seen_position[i])
      seen_position[i] = 0;
    foreach (state_cycles[s])
      state_cycles[s] = 0;
    load_case();

    fork
      forever #0.5 clk = ~clk;
      begin
        #0.31;
        forever #1.251 hclk = ~hclk;
      end
    join_none

    // The design's assertions wait until reset has reached its deepest flops,
    // six clk edges after rst_n rises.
    $assertoff;
    #40.3;
    rst_n = 1'b1;
    repeat (RESET_LEVELS + 2) @(posedge clk);
    $asserton;
    armed = 1;

    run_frame();
    wait_cycles(20);
    finish_run();
  end

endmodule

`default_nettype wire
