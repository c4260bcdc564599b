`timescale 1ns/1ps
`default_nettype none

module voxel_sorter_tb;

  localparam int CAMERA_POINTS = 33792;
  localparam int MAX_POINTS    = 6 * CAMERA_POINTS;
  localparam int CELLS         = 12288;
  localparam int WORDS         = 2048;
  localparam int SLOTS         = 3;
  localparam int DEFAULTS      = SLOTS;
  localparam int ZERO_TABLE    = -1;
  localparam int UNSTAGED      = -1;
  localparam int REGISTER_LINES = 512;
  localparam int COPY_MIN      = 1024;
  localparam int RESET_LEVELS  = 6;
  localparam int FIRST_START_EDGE = 274;
  localparam int SWEEP_STEP    = 137;
  localparam int WORKLOAD_FRAME_CYCLES = 41148;
  localparam int RAY_PERIOD    = 48;
  localparam int RAY_RESET_LEAD = 300;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;
  localparam int ANY   = 3;
  localparam int AUTO  = 4;

  // ahb_hprot of a privileged and of a user data access
  localparam logic [3:0] PRIVILEGED = 4'b0011;
  localparam logic [3:0] USER       = 4'b0001;

  localparam int UNMAPPED = 0;
  localparam int LOCAL_RO = 1;
  localparam int FILE_RO  = 2;
  localparam int FILE_RW  = 3;
  localparam int STAGING  = 4;

  localparam logic [31:0] ID_VALUE       = 32'h0002_0000;
  localparam logic [31:0] ID             = 32'h000;
  localparam logic [31:0] LOCAL_STATUS   = 32'h004;
  localparam logic [31:0] CAMERA_COUNT   = 32'h010;
  localparam logic [31:0] CELL_SHIFT     = 32'h014;
  localparam logic [31:0] X_MIN          = 32'h018;
  localparam logic [31:0] Y_MIN          = 32'h01C;
  localparam logic [31:0] Z_MIN          = 32'h020;
  localparam logic [31:0] Z_MAX          = 32'h024;
  localparam logic [31:0] FRAME_STATUS   = 32'h028;
  localparam logic [31:0] IGNORED_STARTS = 32'h02C;
  localparam logic [31:0] FRAME_COUNT    = 32'h030;
  localparam logic [31:0] PASS1_CYCLES   = 32'h034;
  localparam logic [31:0] PASS2_CYCLES   = 32'h038;

  localparam int S_RESET = 0;
  localparam int S_CLEAR = 1;
  localparam int S_IDLE  = 2;
  localparam int S_FRAME = 3;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;

  localparam int READ_OFF        = 0;
  localparam int READ_SWEEP      = 1;
  localparam int READ_SEQUENTIAL = 2;
  localparam int READ_FIXED      = 3;
  localparam int READ_RANDOM     = 4;
  localparam int READ_PAIRS      = 5;
  localparam int READ_PAIR_COUNT = 2048;

  // run options
  string test_name;
  int    seed;
  real   period_ns;
  real   hclk_phase_ns;
  real   hclk_half_ns;
  longint watchdog_cycles;
  int     error_limit;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  // ports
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
  logic        frame_release = 1'b0;
  logic        frame_start_next = 1'b0;
  logic        frame_release_next = 1'b0;
  logic        test_mode_next = 1'b0;
  logic        test_reset_next = 1'b0;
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

  // the derivative's top with VOXEL_SORTER_W, else the base's
`ifdef VOXEL_SORTER_W
  voxel_sorter_w dut (
`else
  voxel_sorter dut (
`endif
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
    .frame_release       (frame_release),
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
    .test_mode           (test_mode),
    .scan_in             (40'h0),
    .scan_out            (scan_out)
  );

  // core reset as the design sees it
  logic sync_first = 1'b0;
  logic sync_second = 1'b0;
  logic core_run = 1'b1;

  // bench agents
  int   ahb_errors;
  int   sink_errors [4];
  int   sink_mode [4];
  logic [3:0] sink_hold = 4'b0;
  int   reader_mode = READ_OFF;
  logic [10:0] reader_fixed_address = 11'd0;
  int   reader_sweep_accepted;
  int   reader_pairs_done;
  int   reader_pairs_split;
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

  for (genvar n = 0; n < 4; n++) begin : g_sink
    scatter_sink #(.CHANNEL(n)) u_sink (
      .clk         (clk),
      .core_run    (core_run),
      .armed       (armed),
      .valid       (scatter_valid[n]),
      .data        (scatter_data[n]),
      .ready       (scatter_ready[n]),
      .mode        (sink_mode[n]),
      .hold        (sink_hold[n]),
      .seed        (seed),
      .error_count (sink_errors[n])
    );
  end

  interval_reader u_reader (
    .clk            (clk),
    .ready          (interval_ready),
    .valid          (interval_valid),
    .address        (interval_address),
    .mode           (reader_mode),
    .fixed_address  (reader_fixed_address),
    .seed           (seed),
    .sweep_accepted (reader_sweep_accepted),
    .pairs_done     (reader_pairs_done),
    .pairs_split    (reader_pairs_split)
  );

  // two flops asserted at once and released on clk, then one more clk register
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

  // with test_mode high the bypass takes rst_n straight to the logic
  always @(negedge rst_n)
    if (test_mode)
      core_run <= 1'b0;

  // The steps run in a class, whose writes Verilator shows to the design's
  // logic one cycle late, so they set the next value and this process drives
  // the sideband, test_mode and the test mode reset at the falling edge.
  always @(negedge clk) begin
    frame_start <= frame_start_next;
    frame_release <= frame_release_next;
    test_mode <= test_mode_next;
    if (test_reset_next)
      rst_n = 1'b0;
  end

  // the last user write's address phase as the slave samples it, and the
  // last rise of hresetn
  real user_write_sampled_ns = 0.0;
  real hresetn_rise_ns = 0.0;

  always @(posedge hclk)
    if (ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hwrite && !ahb_hprot[1])
      user_write_sampled_ns = $realtime;

  always @(posedge ahb_hresetn)
    hresetn_rise_ns = $realtime;

  // outcome
  int errors = 0;
  bit finished = 0;

  // random numbers for the bench's own choices
  logic [31:0] random_state = 32'h1234_5678;

  // case files
  string       slot_name [SLOTS];
  int          slot_cameras [SLOTS + 1];
  int          slot_points [SLOTS + 1];
  int          slot_kept [SLOTS + 1];
  int          slot_channel_records [(SLOTS + 1) * 4];
  logic [15:0] cell_memory [0:SLOTS * MAX_POINTS - 1];
  logic [107:0] interval_memory [0:SLOTS * WORDS - 1];
  logic [31:0] summary_memory [0:SLOTS * 3 - 1];
  logic [63:0] register_memory [0:SLOTS * REGISTER_LINES - 1];
  logic [17:0] end_offset [0:SLOTS * CELLS - 1];
  logic [31:0] case_register [0:(SLOTS + 1) * 256 - 1];
  int          cell_count [0:CELLS - 1];

  // register shadow, by word address
  logic [31:0] shadow [0:255];
  bit          shadow_known [0:255];

  // monitor state
  longint cycle = 0;
  int     core_state = S_RESET;
  bit     previous_in_reset = 0;
  int     core_resets = 0;
  longint reset_fall_cycle;
  longint release_edge_cycle;
  real    reset_fall_ns;
  bit     clear_overrun;
  bit     parity_model = 1'b0;
  int     ignored_model = 0;
  int     frame_count_model = 0;
  bit     table_released = 1;
  int     table_tag = ZERO_TABLE;
  bit     copy_active;
  bit     copy_seen;
  longint copy_start_cycle;
  longint copy_cycles;
  int     staged_slot = DEFAULTS;
  bit     staging_in_progress = 0;
  int     frame_slot = DEFAULTS;
  bit     frame_active = 0;
  int     frames_started = 0;
  int     frames_done = 0;
  int     frames_abandoned = 0;
  longint frame_start_cycle;
  longint frame_done_cycle;
  longint done_frame_start_cycle;
  longint release_cycle;
  longint first_valid_cycle [4];

  // scoreboard
  bit     seen_point [0:MAX_POINTS - 1];
  bit     seen_position [0:MAX_POINTS - 1];
  int     seen_list [$];
  int     seen_count;
  int     channel_seen [4];
  longint last_record_cycle;
  int     largest_position;
  int     records_total = 0;

  // interval reads in flight, by return cycle modulo four
  bit           return_expected [4];
  logic [107:0] return_word [4];
  logic [10:0]  return_address [4];
  int           reads_accepted = 0;
  int           reads_matched = 0;
  int           reads_dropped = 0;
  int           transfers_in_reset = 0;

  // AHB access, one user at a time
  bit ahb_taken = 0;

  // expected outcomes of pipelined transfers
  string       expected_label [$];
  int          expected_status [$];
  int          expected_waits [$];
  bit          expected_check [$];
  logic [31:0] expected_data [$];
  int          random_transfers = 0;
  int          random_user_writes = 0;

  // a class keeps the simulator from copying these into every caller
  class bench_steps;

    function void fail(input string message);
      $display("%0t ERROR %s", $realtime, message);
      errors++;
    endfunction

    function int total_errors();
      return errors + ahb_errors + sink_errors[0] + sink_errors[1] + sink_errors[2] + sink_errors[3];
    endfunction

    task finish_run();
      if (finished)
        return;
      finished = 1;
      $display("cycles %0d, frames started %0d, done %0d, abandoned %0d, records %0d, interval reads %0d, %0d dropped",
               cycle, frames_started, frames_done, frames_abandoned, records_total, reads_accepted, reads_dropped);
      if (total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", total_errors());
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    function int random_below(input int limit);
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return int'(random_state % 32'(limit));
    endfunction

    function bit file_exists(input string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0)
        return 0;
      $fclose(fd);
      return 1;
    endfunction

    task load_case(input int slot, input string name);
      string folder;
      int    cells_base;
      int    cameras;
      int    points;
      int    kept;
      int    total;
      int    line;
      bit    ended;
      logic [31:0] address;
      logic [31:0] data;

      folder = {"tests/cases/", name, "/"};
      slot_name[slot] = name;
      cells_base = slot * MAX_POINTS;
      for (int i = 0; i < MAX_POINTS; i++)
        cell_memory[cells_base + i] = 16'hFFFF;
      for (int i = 0; i < WORDS; i++)
        interval_memory[slot * WORDS + i] = {108{1'b1}};
      for (int i = 0; i < 3; i++)
        summary_memory[slot * 3 + i] = 32'hFFFF_FFFF;
      for (int i = 0; i < REGISTER_LINES; i++)
        register_memory[slot * REGISTER_LINES + i] = 64'hEEEE_EEEE_EEEE_EEEE;

      if (!file_exists({folder, "cells.hex"}) || !file_exists({folder, "interval.hex"})
          || !file_exists({folder, "summary.hex"}) || !file_exists({folder, "registers.hex"})) begin
        fail({"case files missing in ", folder});
        finish_run();
      end
      $readmemh({folder, "cells.hex"}, cell_memory, cells_base);
      $readmemh({folder, "interval.hex"}, interval_memory, slot * WORDS);
      $readmemh({folder, "summary.hex"}, summary_memory, slot * 3);
      $readmemh({folder, "registers.hex"}, register_memory, slot * REGISTER_LINES);

      // summary
      cameras = int'(summary_memory[slot * 3]);
      points = int'(summary_memory[slot * 3 + 1]);
      kept = int'(summary_memory[slot * 3 + 2]);
      if (cameras < 1 || cameras > 6 || points != cameras * CAMERA_POINTS || kept > points)
        fail($sformatf("case %s: summary %0d cameras, %0d points, %0d kept is not consistent", name, cameras,
                       points, kept));
      slot_cameras[slot] = cameras;
      slot_points[slot] = points;
      slot_kept[slot] = kept;

      // cells against the interval table
      for (int c = 0; c < CELLS; c++)
        cell_count[c] = 0;
      for (int ch = 0; ch < 4; ch++)
        slot_channel_records[slot * 4 + ch] = 0;
      total = 0;
      for (int p = 0; p < points && p < MAX_POINTS; p++) begin
        logic [15:0] cell_index;
        cell_index = cell_memory[cells_base + p];
        if (cell_index == 16'h3FFF)
          continue;
        if ($isunknown(cell_index) || cell_index >= 16'(CELLS)) begin
          fail($sformatf("case %s: cells.hex line %0d holds %h", name, p, cell_index));
          finish_run();
        end
        cell_count[cell_index]++;
        slot_channel_records[slot * 4 + (int'(cell_index) / 3) % 4]++;
        total++;
      end
      for (int c = 0; c < CELLS; c++) begin
        logic [17:0] finish;
        logic [17:0] start;
        finish = interval_memory[slot * WORDS + c / 6][18 * (c % 6) +: 18];
        start = (c == 0) ? 18'd0 : end_offset[slot * CELLS + c - 1];
        end_offset[slot * CELLS + c] = finish;
        if ($isunknown(finish) || finish < start || int'(finish - start) != cell_count[c]) begin
          fail($sformatf("case %s: interval.hex end offset %0d of cell %0d does not match %0d points after %0d",
                         name, finish, c, cell_count[c], start));
          finish_run();
        end
      end
      if (total != kept || int'(end_offset[slot * CELLS + CELLS - 1]) != kept)
        fail($sformatf("case %s: %0d kept points in cells.hex, %0d in the summary", name, total, kept));

      // register writes
      for (int a = 0; a < 256; a++)
        case_register[slot * 256 + a] = register_reset({22'h0, a[7:0], 2'b00});
      ended = 0;
      for (line = 0; line < REGISTER_LINES; line++) begin
        address = register_memory[slot * REGISTER_LINES + line][63:32];
        data = register_memory[slot * REGISTER_LINES + line][31:0];
        if (address == 32'hFFFF_FFFF) begin
          ended = 1;
          break;
        end
        if ($isunknown({address, data}) || register_kind(address) != STAGING) begin
          fail($sformatf("case %s: registers.hex line %0d writes %h to %h", name, line, data, address));
          finish_run();
        end
        case_register[slot * 256 + int'(address[9:2])] = data;
      end
      if (!ended)
        fail($sformatf("case %s: registers.hex has no end line", name));
      if (case_register[slot * 256 + 4] != 32'(cameras))
        fail($sformatf("case %s: CAMERA_COUNT %0d against %0d cameras in the summary", name,
                       case_register[slot * 256 + 4], cameras));

      $display("case %s: %0d cameras, %0d points, %0d kept, records per channel %0d %0d %0d %0d", name, cameras,
               points, kept, slot_channel_records[slot * 4], slot_channel_records[slot * 4 + 1],
               slot_channel_records[slot * 4 + 2], slot_channel_records[slot * 4 + 3]);
    endtask

    // register map; the block decodes a 4 KB window
    function int register_kind(input logic [31:0] full_address);
      logic [31:0] address;
      int offset;
      address = {20'h0, full_address[11:0]};
      if (address[1:0] != 2'b00 || address > 32'h3BC)
        return UNMAPPED;
      case (address)
        ID, LOCAL_STATUS:                         return LOCAL_RO;
        CAMERA_COUNT, CELL_SHIFT, X_MIN, Y_MIN,
        Z_MIN, Z_MAX:                             return STAGING;
        FRAME_STATUS, FRAME_COUNT, PASS1_CYCLES,
        PASS2_CYCLES:                             return FILE_RO;
        IGNORED_STARTS:                           return FILE_RW;
        default: ;
      endcase
      if (address >= 32'h100 && address < 32'h280) begin
        offset = int'(address - 32'h100) % 64;
        return (offset <= 32'h2C) ? STAGING : UNMAPPED;
      end
      if (address >= 32'h300)
        return STAGING;
      return UNMAPPED;
    endfunction

    function logic [31:0] register_mask(input logic [31:0] full_address);
      logic [31:0] address;
      int offset;
      address = {20'h0, full_address[11:0]};
      case (address)
        CAMERA_COUNT:                     return 32'h7;
        CELL_SHIFT:                       return 32'hF;
        X_MIN, Y_MIN, Z_MIN, Z_MAX:       return 32'hFF_FFFF;
        IGNORED_STARTS, FRAME_COUNT:      return 32'hFFFF;
        PASS1_CYCLES, PASS2_CYCLES:       return 32'hFF_FFFF;
        default: ;
      endcase
      if (address >= 32'h100 && address < 32'h280) begin
        offset = int'(address - 32'h100) % 64;
        return (offset < 32'h24) ? 32'hFFFF : 32'hFF_FFFF;
      end
      if (address >= 32'h300)
        return 32'hFFFF;
      return 32'hFFFF_FFFF;
    endfunction

    function logic [31:0] register_reset(input logic [31:0] full_address);
      case ({20'h0, full_address[11:0]})
        CAMERA_COUNT: return 32'd6;
        CELL_SHIFT:   return 32'd7;
        default:      return 32'd0;
      endcase
    endfunction

    function int access_status(input logic write, input logic [31:0] address, input logic [31:0] data,
                               input logic [2:0] size, input logic [3:0] protection = PRIVILEGED);
      int kind;
      kind = register_kind(address);
      if (size != 3'd2 || kind == UNMAPPED)
        return ERROR;
      if (write && !protection[1])
        return ERROR;
      if (write && (kind == LOCAL_RO || kind == FILE_RO))
        return ERROR;
      if (write && address[11:0] == CAMERA_COUNT[11:0] && (data[23:0] < 1 || data[23:0] > 6))
        return ERROR;
      return OKAY;
    endfunction

    function void reset_shadow();
      for (int a = 0; a < 256; a++) begin
        shadow[a] = register_reset({22'h0, a[7:0], 2'b00});
        shadow_known[a] = 1;
      end
    endfunction

    function logic [107:0] expected_word(input int tag, input logic [10:0] address);
      if (tag == ZERO_TABLE || tag == DEFAULTS)
        return '0;
      return interval_memory[tag * WORDS + int'(address)];
    endfunction

    function void clear_scoreboard();
      while (seen_list.size() > 0) begin
        int entry;
        entry = seen_list.pop_back();
        if (entry >= 0)
          seen_point[entry] = 0;
        else
          seen_position[-entry - 1] = 0;
      end
      seen_count = 0;
      for (int ch = 0; ch < 4; ch++) begin
        channel_seen[ch] = 0;
        first_valid_cycle[ch] = -1;
      end
      last_record_cycle = -1;
      largest_position = -1;
    endfunction

    function void take_record(input int channel, input logic [35:0] data);
      int point;
      int position;
      int cell_index;
      int start;
      int finish;
      point = int'(data[17:0]);
      position = int'(data[35:18]);
      records_total++;
      if ($isunknown(data)) begin
        fail($sformatf("scatter%0d record unknown: %h", channel, data));
        return;
      end
      if (!frame_active) begin
        fail($sformatf("scatter%0d record %h outside a frame", channel, data));
        return;
      end
      if (point >= slot_points[frame_slot]) begin
        fail($sformatf("scatter%0d point index %0d beyond %0d points", channel, point, slot_points[frame_slot]));
        return;
      end
      if (frame_slot == DEFAULTS) begin
        fail($sformatf("scatter%0d record %h in a frame that drops every point", channel, data));
        return;
      end
      cell_index = int'(cell_memory[frame_slot * MAX_POINTS + point]);
      if (cell_index == 16'h3FFF) begin
        fail($sformatf("scatter%0d point %0d is a dropped point", channel, point));
        return;
      end
      if ((cell_index / 3) % 4 != channel)
        fail($sformatf("scatter%0d point %0d of cell %0d belongs to channel %0d", channel, point, cell_index,
                       (cell_index / 3) % 4));
      finish = int'(end_offset[frame_slot * CELLS + cell_index]);
      start = (cell_index == 0) ? 0 : int'(end_offset[frame_slot * CELLS + cell_index - 1]);
      if (position < start || position >= finish)
        fail($sformatf("scatter%0d point %0d of cell %0d at position %0d outside %0d to %0d", channel, point,
                       cell_index, position, start, finish - 1));
      else if (seen_position[position])
        fail($sformatf("scatter%0d position %0d written twice", channel, position));
      if (seen_point[point])
        fail($sformatf("scatter%0d point %0d sent twice", channel, point));
      if (!seen_point[point]) begin
        seen_point[point] = 1;
        seen_list.push_back(point);
      end
      if (position < MAX_POINTS && !seen_position[position]) begin
        seen_position[position] = 1;
        seen_list.push_back(-position - 1);
      end
      seen_count++;
      channel_seen[channel]++;
      last_record_cycle = cycle;
      if (position > largest_position)
        largest_position = position;
    endfunction

    task ahb_acquire();
      while (ahb_taken)
        @(posedge hclk);
      ahb_taken = 1;
    endtask

    task ahb_release();
      ahb_taken = 0;
    endtask

    task ahb_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                    input logic [2:0] size, output int status, output int waits, output logic [31:0] rdata,
                    input logic [3:0] protection = PRIVILEGED);
      ahb_acquire();
      u_ahb.transfer(write, address, wdata, size, status, waits, rdata, protection);
      ahb_release();
    endtask

    function string protection_name(input logic [3:0] protection);
      return protection[1] ? "privileged" : "user";
    endfunction

    function string status_name(input int status);
      case (status)
        OKAY:    return "OKAY";
        ERROR:   return "ERROR";
        ABORT:   return "aborted";
        default: return "any";
      endcase
    endfunction

    // the outcome of a write whose access may have met a reset
    function void note_write(input logic [31:0] address, input logic [31:0] data, input int status,
                             input int resets_before);
      int word;
      word = int'(address[9:2]);
      if (register_kind(address) == STAGING) begin
        if (status == OKAY && core_resets == resets_before) begin
          shadow[word] = data & register_mask(address);
          shadow_known[word] = 1;
        end else if (status != ERROR || core_resets != resets_before) begin
          shadow_known[word] = 0;
        end
      end
      if (address[11:0] == IGNORED_STARTS[11:0] && status == OKAY)
        ignored_model = 0;
    endfunction

    task reg_write(input logic [31:0] address, input logic [31:0] data, input int expect_status = AUTO,
                   input logic [3:0] protection = PRIVILEGED);
      int status;
      int waits;
      int resets_before;
      int expected;
      logic [31:0] rdata;
      resets_before = core_resets;
      ahb_access(1'b1, address, data, 3'd2, status, waits, rdata, protection);
      expected = (expect_status == AUTO) ? access_status(1'b1, address, data, 3'd2, protection) : expect_status;
      if (expected != ANY && status != expected)
        fail($sformatf("%s write of %h to %h ended %s, expected %s", protection_name(protection), data, address,
                       status_name(status), status_name(expected)));
      if (!protection[1] && status == ERROR && waits != 1)
        fail($sformatf("user write to %h took %0d wait states before its ERROR", address, waits));
      note_write(address, data, status, resets_before);
    endtask

    task reg_read(input logic [31:0] address, output logic [31:0] data, input int expect_status = AUTO,
                  input logic [3:0] protection = PRIVILEGED);
      int status;
      int waits;
      int expected;
      ahb_access(1'b0, address, 32'h0, 3'd2, status, waits, data, protection);
      expected = (expect_status == AUTO) ? access_status(1'b0, address, 32'h0, 3'd2, protection) : expect_status;
      if (expected != ANY && status != expected)
        fail($sformatf("%s read of %h ended %s, expected %s", protection_name(protection), address,
                       status_name(status), status_name(expected)));
      if (status == OKAY && register_kind(address) == LOCAL_RO && waits != 0)
        fail($sformatf("read of local register %h took %0d wait states", address, waits));
      if (status == OKAY && register_kind(address) == STAGING && shadow_known[address[9:2]]
          && data !== shadow[address[9:2]])
        fail($sformatf("register %h read %h, expected %h", address, data, shadow[address[9:2]]));
      if (status == OKAY && address[11:0] == ID[11:0] && data !== ID_VALUE)
        fail($sformatf("ID read %h", data));
      if (status == OKAY && register_kind(address) != UNMAPPED && (data & ~register_mask(address)) != 0)
        fail($sformatf("register %h read %h with unused bits set", address, data));
      if (status == OKAY && register_kind(address) == STAGING && !shadow_known[address[9:2]]) begin
        shadow[address[9:2]] = data;
        shadow_known[address[9:2]] = 1;
      end
    endtask

    task expect_register(input logic [31:0] address, input logic [31:0] expected,
                         input logic [3:0] protection = PRIVILEGED);
      logic [31:0] data;
      reg_read(address, data, AUTO, protection);
      if (data !== expected)
        fail($sformatf("register %h read %h, expected %h", address, data, expected));
    endtask

    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    // LOCAL_STATUS bit 0 polled every access deadline it reads the wanted value
    task wait_local_status(input logic wanted, input int limit);
      logic [31:0] data;
      for (int i = 0; i < limit; i++) begin
        reg_read(LOCAL_STATUS, data);
        if (data[0] === wanted)
          return;
      end
      fail($sformatf("LOCAL_STATUS never read %b", wanted));
    endtask

    // staging registers: the case's writes over the reset values; only values
    // that differ from the shadow are written, and read back unless told not to
    task stage_case(input int slot, input bit read_back = 1);
      int resets_before;
      int written [$];
      logic [31:0] data;
      resets_before = core_resets;
      staged_slot = UNSTAGED;
      staging_in_progress = 1;
      for (int a = 0; a < 256; a++) begin
        logic [31:0] address;
        logic [31:0] value;
        address = {22'h0, a[7:0], 2'b00};
        if (register_kind(address) != STAGING)
          continue;
        value = case_register[slot * 256 + a];
        if (shadow_known[a] && shadow[a] == (value & register_mask(address)))
          continue;
        reg_write(address, value);
        written.push_back(a);
      end
      if (read_back) begin
        foreach (written[i]) begin
          logic [7:0] word;
          word = written[i][7:0];
          reg_read({22'h0, word, 2'b00}, data);
        end
      end
      staging_in_progress = 0;
      staged_slot = (core_resets == resets_before) ? slot : UNSTAGED;
    endtask

    task pulse_frame_start();
      @(posedge clk);
      frame_start_next = 1'b1;
      @(posedge clk);
      frame_start_next = 1'b0;
      @(posedge clk);
    endtask

    task pulse_frame_release();
      @(posedge clk);
      frame_release_next = 1'b1;
      @(posedge clk);
      frame_release_next = 1'b0;
    endtask

    task wait_idle(input int limit);
      longint deadline;
      deadline = cycle + limit;
      while (core_state != S_IDLE) begin
        if (cycle > deadline) begin
          fail("frame_busy did not fall");
          finish_run();
        end
        @(posedge clk);
      end
    endtask

    task start_frame(input int slot);
      int started;
      if (staged_slot != slot)
        stage_case(slot);
      wait_idle(400000);
      started = frames_started;
      pulse_frame_start();
      @(posedge clk);
      if (frames_started != started + 1)
        fail("frame_start not accepted while frame_busy was low");
    endtask

    task wait_done(input int count, input longint limit);
      longint deadline;
      deadline = cycle + limit;
      while (frames_done < count) begin
        if (cycle > deadline) begin
          fail($sformatf("frame_done not seen within %0d cycles", limit));
          finish_run();
        end
        @(posedge clk);
      end
    endtask

    // returns at the clk edge that samples frame_done high
    task wait_done_edge(input longint limit);
      longint deadline;
      deadline = cycle + limit;
      do begin
        @(posedge clk);
        if (cycle > deadline) begin
          fail($sformatf("frame_done not seen within %0d cycles", limit));
          finish_run();
        end
      end while (frame_done !== 1'b1);
    endtask

    function longint frame_limit(input int slot);
      return longint'(slot_points[slot]) * 4 + 30000;
    endfunction

    // every word of the table, one read a cycle
    task read_table();
      int matched;
      matched = reads_matched;
      @(negedge clk);
      reader_mode = READ_SWEEP;
      wait_cycles(3);
      while (reader_sweep_accepted < WORDS)
        @(posedge clk);
      wait_cycles(4);
      @(negedge clk);
      reader_mode = READ_OFF;
      if (reads_matched - matched < WORDS)
        fail($sformatf("table sweep matched %0d of %0d words", reads_matched - matched, WORDS));
    endtask

    // Reads in pairs at consecutive edges that cross a half, an SRAM or a
    // row: 2k then 2k + 1, 2k + 1 then 2k + 2, and 2047 then 0. Each read is
    // checked against the case like any other.
    task read_pairs();
      int matched;
      longint deadline;
      matched = reads_matched;
      deadline = cycle + 4 * READ_PAIR_COUNT + 100;
      @(negedge clk);
      reader_mode = READ_PAIRS;
      wait_cycles(3);
      while (reader_pairs_done < READ_PAIR_COUNT && cycle < deadline)
        @(posedge clk);
      wait_cycles(4);
      @(negedge clk);
      reader_mode = READ_OFF;
      if (reader_pairs_done != READ_PAIR_COUNT || reader_pairs_split != 0)
        fail($sformatf("%0d of %0d read pairs taken back to back, %0d split", reader_pairs_done, READ_PAIR_COUNT,
                       reader_pairs_split));
      if (reads_matched - matched != 2 * READ_PAIR_COUNT)
        fail($sformatf("read pairs matched %0d of %0d words", reads_matched - matched, 2 * READ_PAIR_COUNT));
      $display("read pairs: %0d taken back to back, %0d words matched", reader_pairs_done, reads_matched - matched);
    endtask

    task set_reader(input int mode, input int address = 0);
      @(negedge clk);
      reader_fixed_address = address[10:0];
      reader_mode = mode;
    endtask

    // registers that a finished frame leaves
    task check_frame_registers(input int slot, input bit figure);
      logic [31:0] pass1;
      logic [31:0] pass2;
      logic [31:0] data;
      int points;
      longint span;
      points = slot_points[slot];
      span = frame_done_cycle - done_frame_start_cycle;
      expect_register(FRAME_COUNT, 32'(frame_count_model));
      reg_read(PASS1_CYCLES, pass1);
      reg_read(PASS2_CYCLES, pass2);
      if (int'(pass1) < (points + 3) / 4 || int'(pass2) < (points + 3) / 4)
        fail($sformatf("PASS1_CYCLES %0d or PASS2_CYCLES %0d below the peak rate for %0d points", pass1, pass2,
                       points));
      if (longint'(pass1) + longint'(pass2) > span)
        fail($sformatf("PASS1_CYCLES %0d and PASS2_CYCLES %0d add up to more than the %0d cycles of the frame", pass1,
                       pass2, span));
      for (int ch = 0; ch < 4; ch++)
        if (int'(pass2) < slot_channel_records[slot * 4 + ch])
          fail($sformatf("PASS2_CYCLES %0d shorter than the %0d records of channel %0d", pass2,
                         slot_channel_records[slot * 4 + ch], ch));
      $display("frame %0d (%s): %0d points, %0d kept, pass 1 %0d, pass 2 %0d, frame_start to frame_done %0d cycles",
               frames_done, slot < SLOTS ? slot_name[slot] : "reset values", points, slot_kept[slot], pass1, pass2,
               span);
      $display("frame %0d: copy %0d cycles with interval_ready low, %0d cycles outside the passes and the copy",
               frames_done, copy_cycles, span - longint'(pass1) - longint'(pass2) - copy_cycles);
      if (figure) begin
        if (pass1 + pass2 == 0)
          fail("pass cycles are zero");
        else
          $display("FIGURE points_per_cycle %0.2f", 2.0 * real'(points) / real'(pass1 + pass2));
      end
      if (core_state == S_IDLE && frame_start === 1'b0) begin
        expect_register(FRAME_STATUS, {23'h0, table_released, 6'h0, parity_model, 1'b0});
        expect_register(IGNORED_STARTS, 32'(ignored_model));
      end
    endtask

    // one whole frame with the table read and released after it
    task run_frame(input int slot, input bit figure = 0);
      int done_before;
      start_frame(slot);
      done_before = frames_done;
      wait_done(done_before + 1, frame_limit(slot));
      check_frame_registers(slot, figure);
      read_table();
      pulse_frame_release();
    endtask

    // every register readable, at its reset value
    task check_reset_values();
      logic [31:0] data;
      for (int a = 0; a < 240; a++) begin
        logic [31:0] address;
        address = {22'h0, a[7:0], 2'b00};
        case (register_kind(address))
          STAGING: reg_read(address, data);
          default: ;
        endcase
      end
      expect_register(ID, ID_VALUE);
      expect_register(LOCAL_STATUS, 32'h0);
      expect_register(FRAME_STATUS, 32'h100);
      expect_register(IGNORED_STARTS, 32'h0);
      expect_register(FRAME_COUNT, 32'h0);
      expect_register(PASS1_CYCLES, 32'h0);
      expect_register(PASS2_CYCLES, 32'h0);
    endtask

    // rst_n low for length_ns, falling offset_ns after a clk edge; with start_at
    // k, frame_start is high at the k-th clk edge after rst_n rises, and again
    // at the edge second_start
    task core_reset_pulse(input real offset_ns, input real length_ns, input int start_at,
                          input int second_start = 0);
      int edges;
      edges = int'($ceil(length_ns / period_ns));
      @(posedge clk);
      #(offset_ns);
      rst_n = 1'b0;
      reset_fall_ns = $realtime;
      repeat (edges) @(posedge clk);
      if (start_at == 1)
        frame_start_next = 1'b1;
      #(offset_ns);
      rst_n = 1'b1;
      if (start_at >= 1) begin
        repeat (start_at - 1) @(posedge clk);
        frame_start_next = 1'b1;
        @(posedge clk);
        frame_start_next = 1'b0;
      end
      if (second_start > start_at + 1) begin
        repeat (second_start - start_at - 1) @(posedge clk);
        frame_start_next = 1'b1;
        @(posedge clk);
        frame_start_next = 1'b0;
      end
    endtask

    // edges after rst_n rises, edge 1 being the first that samples it high
    task wait_reset_edge(input int number);
      while (core_state == S_RESET)
        @(posedge clk);
      while (cycle - release_edge_cycle + 1 < number)
        @(posedge clk);
    endtask

    task wait_core_ready();
      wait_idle(FIRST_START_EDGE + 150);
      wait_local_status(1'b0, 100);
    endtask

    function int busiest_channel(input int slot);
      int channel;
      channel = 0;
      for (int ch = 1; ch < 4; ch++)
        if (slot_channel_records[slot * 4 + ch] > slot_channel_records[slot * 4 + channel])
          channel = ch;
      return channel;
    endfunction

    task read_all_staging(input logic [3:0] protection = PRIVILEGED);
      logic [31:0] data;
      for (int a = 0; a < 240; a++) begin
        logic [31:0] address;
        address = {22'h0, a[7:0], 2'b00};
        if (register_kind(address) == STAGING)
          reg_read(address, data, AUTO, protection);
      end
    endtask

    // The frame's length is pinned, so that a change of one cycle in any
    // phase shows, even where the sort itself stays right.
    task test_workload();
      load_case(0, "workload");
      run_frame(0, 1);
      if (frame_done_cycle - done_frame_start_cycle != WORKLOAD_FRAME_CYCLES)
        fail($sformatf("workload frame took %0d cycles from frame_start to frame_done, recorded %0d",
                       frame_done_cycle - done_frame_start_cycle, WORKLOAD_FRAME_CYCLES));
    endtask

    // frame_start held through most of the frame saturates IGNORED_STARTS
    task test_six_camera();
      int done_before;
      load_case(0, "six_camera");
      start_frame(0);
      done_before = frames_done;
      @(posedge clk);
      frame_start_next = 1'b1;
      for (int i = 0; i < 70000 && frame_done !== 1'b1; i++)
        @(posedge clk);
      frame_start_next = 1'b0;
      wait_done(done_before + 1, frame_limit(0));
      if (ignored_model != 65535)
        fail($sformatf("IGNORED_STARTS model at %0d, not saturated", ignored_model));
      check_frame_registers(0, 0);
      read_table();
      read_pairs();
      pulse_frame_release();
      if (largest_position != MAX_POINTS - 1)
        fail($sformatf("largest position %0d, expected %0d", largest_position, MAX_POINTS - 1));
    endtask

    // every point in one cell or one bank, its channel stalled in pass 2
    task test_one_cell_or_bank(input string name);
      int channel;
      int done_before;
      longint stall_start;
      load_case(0, name);
      channel = busiest_channel(0);
      stage_case(0);
      @(negedge clk);
      sink_hold[channel] = 1'b1;
      start_frame(0);
      done_before = frames_done;
      while (first_valid_cycle[channel] < 0 && frames_done == done_before)
        @(posedge clk);
      stall_start = cycle;
      wait_cycles(10000);
      if (frames_done != done_before)
        fail("frame_done while the scatter channel was stalled");
      if (channel_seen[channel] != 0)
        fail("records taken on the stalled channel");
      @(negedge clk);
      sink_hold[channel] = 1'b0;
      $display("scatter%0d held low for %0d cycles from its first record", channel, cycle - stall_start);
      wait_done(done_before + 1, frame_limit(0));
      check_frame_registers(0, 0);
      read_table();
      pulse_frame_release();
    endtask

    task test_bounds();
      load_case(0, "bounds");
      load_case(1, "one_camera");
      stage_case(0);
      reg_write(CAMERA_COUNT, 32'd0);
      expect_register(CAMERA_COUNT, case_register[4]);
      reg_write(CAMERA_COUNT, 32'd7);
      expect_register(CAMERA_COUNT, case_register[4]);
      run_frame(0);
      run_frame(1);
      if (largest_position != CAMERA_POINTS - 1)
        fail($sformatf("largest position %0d, expected %0d", largest_position, CAMERA_POINTS - 1));
      saturate_height(2, 1);
      run_frame(2);
    endtask

    // The case of one slot with ego(z) equal to depth(d) + 2^23 - 1 for every
    // point, into another slot. Every depth is positive, so each height
    // saturates at 2^23 - 1, which is Z_MAX, and the frame keeps no point.
    // A saturated height that comes out up to 255 LSB low would be kept.
    task saturate_height(input int slot, input int from);
      slot_name[slot] = {slot_name[from], ", height saturated"};
      slot_cameras[slot] = slot_cameras[from];
      slot_points[slot] = slot_points[from];
      slot_kept[slot] = 0;
      for (int ch = 0; ch < 4; ch++)
        slot_channel_records[slot * 4 + ch] = 0;
      for (int p = 0; p < MAX_POINTS; p++)
        cell_memory[slot * MAX_POINTS + p] = 16'h3FFF;
      for (int i = 0; i < WORDS; i++)
        interval_memory[slot * WORDS + i] = '0;
      for (int c = 0; c < CELLS; c++)
        end_offset[slot * CELLS + c] = '0;
      for (int a = 0; a < 256; a++)
        case_register[slot * 256 + a] = case_register[from * 256 + a];

      case_register[slot * 256 + int'(Z_MIN[9:2])] = 32'h7F_FF00;
      case_register[slot * 256 + int'(Z_MAX[9:2])] = 32'h7F_FFFF;
      for (int k = 0; k < slot_cameras[slot]; k++) begin
        case_register[slot * 256 + 16'h46 + 16 * k] = 32'h0;
        case_register[slot * 256 + 16'h47 + 16 * k] = 32'h0;
        case_register[slot * 256 + 16'h48 + 16 * k] = 32'h4000;
        case_register[slot * 256 + 16'h4B + 16 * k] = 32'h7F_FFFF;
      end
      for (int d = 0; d < 48; d++)
        if (case_register[slot * 256 + 16'hC0 + d] == 0)
          fail($sformatf("case %s: depth %0d is zero", slot_name[from], d));
    endtask

    // random stalls on every channel, then one channel held at the end
    task test_backpressure();
      int channel;
      int done_before;
      bit held;
      load_case(0, "random_small");
      channel = busiest_channel(0);
      stage_case(0);
      @(negedge clk);
      for (int ch = 0; ch < 4; ch++)
        sink_mode[ch] = SINK_RANDOM;
      sink_hold = 4'b1111;
      start_frame(0);
      done_before = frames_done;

      // Every channel is held from the start of pass 2 until each one shows
      // a record, and 2,000 cycles more, so that every partition must stop on
      // its credits behind a full top buffer.
      while ((first_valid_cycle[0] < 0 || first_valid_cycle[1] < 0 || first_valid_cycle[2] < 0
              || first_valid_cycle[3] < 0) && frames_done == done_before)
        @(posedge clk);
      wait_cycles(2000);
      if (frames_done != done_before)
        fail("frame_done while every scatter channel was held");
      if (seen_count != 0)
        fail($sformatf("%0d records taken while every scatter channel was held", seen_count));
      @(negedge clk);
      sink_hold = 4'b0;
      held = 0;
      while (frames_done == done_before && !held) begin
        @(posedge clk);
        if (channel_seen[channel] >= slot_channel_records[channel] - 8) begin
          @(negedge clk);
          sink_hold[channel] = 1'b1;
          held = 1;
        end
      end
      if (!held)
        fail("frame ended before the final stall");
      $display("scatter%0d held low with %0d of %0d records left", channel,
               slot_channel_records[channel] - channel_seen[channel], slot_channel_records[channel]);
      wait_cycles(2000);
      if (frames_done != done_before)
        fail("frame_done while a record was held back");
      @(negedge clk);
      sink_hold[channel] = 1'b0;
      wait_done(done_before + 1, frame_limit(0));
      $display("last record %0d cycles before frame_done", frame_done_cycle - last_record_cycle);
      check_frame_registers(0, 0);
      read_table();
      pulse_frame_release();
    endtask

    // the same frame twice, the second started in the cycle after frame_done
    task test_word_hazard();
      load_case(0, "word_hazard");
      stage_case(0);
      wait_idle(1000);
      @(posedge clk);
      frame_start_next = 1'b1;
      wait_done_edge(frame_limit(0));
      @(posedge clk);
      frame_start_next = 1'b0;
      @(posedge clk);
      if (frames_started != 2 || frame_start_cycle != frame_done_cycle + 1)
        fail("second frame not started in the cycle after frame_done");
      read_table();
      pulse_frame_release();
      wait_done(2, frame_limit(0));
      check_frame_registers(0, 0);
      read_table();
      pulse_frame_release();
    endtask

    // frame_start held high over three frames; each table is read by the
    // pooling engine before its release
    task test_back_to_back();
      logic [31:0] status;
      longint released_at;
      load_case(0, "one_camera");
      load_case(1, "random_small");
      load_case(2, "workload");

      // frame A, with frame B staged behind it
      stage_case(0);
      wait_idle(1000);
      @(posedge clk);
      frame_start_next = 1'b1;
      wait_cycles(400);
      stage_case(1);
      wait_done_edge(frame_limit(0));
      wait_cycles(2);
      if (frames_started != 2 || frame_start_cycle != frame_done_cycle + 1)
        fail("frame B did not start in the cycle after frame_done");

      // table A read while frame B runs
      read_table();
      set_reader(READ_FIXED, 2047);
      wait_cycles(200);
      set_reader(READ_FIXED, 5);
      wait_cycles(200);
      set_reader(READ_SEQUENTIAL);
      stage_case(2);

      // frame B waits at the copy deadline table A is released
      do begin
        wait_cycles(200);
        reg_read(FRAME_STATUS, status);
        if (status[0] !== 1'b1 || status[6:4] == 3'd0 || status[6:4] > 3'd5)
          fail($sformatf("FRAME_STATUS %h during frame B", status));
      end while (status[6:4] != 3'd5 && frames_done == 1);
      if (status[8] !== 1'b0)
        fail($sformatf("FRAME_STATUS %h shows the table released", status));
      wait_cycles(500 + random_below(500));
      if (frames_done != 1)
        fail("frame B finished before table A was released");
      pulse_frame_release();
      released_at = cycle;
      wait_done_edge(COPY_MIN + 400);
      $display("frame B: frame_done %0d cycles after frame_release", cycle - released_at);

      // release B in the cycle that starts C
      frame_release_next = 1'b1;
      @(posedge clk);
      frame_release_next = 1'b0;
      @(posedge clk);
      if (frames_started != 3 || frame_start_cycle != frame_done_cycle + 1)
        fail("frame C did not start in the cycle after frame_done");
      if (release_cycle != frame_start_cycle)
        fail("frame_release and the start of frame C not in one cycle");
      wait_cycles(1000);
      pulse_frame_release();
      wait_cycles(100);
      @(posedge clk);
      frame_start_next = 1'b0;

      // the reader keeps reading through C's copy; table C is then held
      wait_done(3, frame_limit(2));
      set_reader(READ_OFF);
      wait_cycles(4);
      check_frame_registers(2, 0);
      read_table();
      set_reader(READ_FIXED, 1023);
      wait_cycles(500 + random_below(500));
      set_reader(READ_OFF);
      wait_cycles(4);
      $display("IGNORED_STARTS %0d", ignored_model);
      pulse_frame_release();
      wait_cycles(20);
      expect_register(FRAME_STATUS, {23'h0, 1'b1, 6'h0, parity_model, 1'b0});
    endtask

    // A core reset in one cycle of a ray unit's nine-term sequence can leave
    // its multiplier pipeline armed, which shows only at the first pixel of
    // the next frame. The sequence repeats every 48 cycles in steady flow, so
    // the resets fall in 48 consecutive cycles of pass 2, and each following
    // frame is checked up to the next reset. Called after a whole frame, whose
    // pass 1 length every later frame must repeat.
    task ray_phase_resets();
      logic [31:0] reference;
      logic [31:0] pass1;
      longint first_record;
      longint reset_at;

      reg_read(PASS1_CYCLES, reference);
      first_record = -1;
      for (int ch = 0; ch < 4; ch++)
        if (first_valid_cycle[ch] >= 0 && (first_record < 0 || first_valid_cycle[ch] < first_record))
          first_record = first_valid_cycle[ch];
      first_record = first_record - done_frame_start_cycle;
      $display("pass 1 %0d cycles, first record %0d cycles after frame_start", reference, first_record);

      for (int offset = 0; offset < RAY_PERIOD; offset++) begin
        stage_case(0, 0);
        start_frame(0);
        reset_at = frame_start_cycle + first_record + RAY_RESET_LEAD + offset;
        while (cycle < reset_at - 200 && frame_active)
          @(posedge clk);
        reg_read(PASS1_CYCLES, pass1);
        if (pass1 !== reference)
          fail($sformatf("pass 1 of frame %0d took %0d cycles, against %0d", frames_started, pass1, reference));
        while (cycle < reset_at - 1 && frame_active)
          @(posedge clk);
        if (!frame_active || seen_count == 0)
          fail($sformatf("frame %0d not in pass 2 when the reset at offset %0d fell", frames_started, offset));
        core_reset_pulse(0.3, 16.0, 0);
        wait_core_ready();
      end

      // the last reset's frame, whole
      run_frame(0);
      reg_read(PASS1_CYCLES, pass1);
      if (pass1 !== reference)
        fail($sformatf("pass 1 of frame %0d took %0d cycles, against %0d", frames_started, pass1, reference));
    endtask

    // With test_mode high the ports close in the clk cycle in which rst_n
    // falls, before any edge. test_mode falls again while rst_n is low, so
    // the release goes through the synchronizer as in functional mode.
    task test_mode_reset();
      set_reader(READ_SEQUENTIAL);
      test_mode_next = 1'b1;
      wait_cycles(4);
      test_reset_next = 1'b1;
      wait (rst_n == 1'b0);
      test_reset_next = 1'b0;
      reset_fall_ns = $realtime;
      #(period_ns / 8.0);
      if (frame_busy !== 1'b1 || frame_done !== 1'b0 || interval_ready !== 1'b0 || interval_data_valid !== 1'b0
          || scatter_valid !== 4'b0)
        fail($sformatf("ports open after rst_n fell in test mode: busy %b done %b ready %b data_valid %b valid %b",
                       frame_busy, frame_done, interval_ready, interval_data_valid, scatter_valid));
      wait_cycles(int'($ceil(16.0 / period_ns)));
      test_mode_next = 1'b0;
      set_reader(READ_OFF);
      wait_cycles(4);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      wait_core_ready();
    endtask

    // core reset in mid-traffic, then a sweep of frame_start over the clear
    task test_core_reset();
      logic [31:0] data;
      load_case(0, "random_small");

      // pass 1
      start_frame(0);
      set_reader(READ_RANDOM);
      wait_cycles(1500 + random_below(500));
      core_reset_pulse(0.1 + 0.1 * random_below(8), 16.0, 0);
      set_reader(READ_OFF);
      wait_core_ready();
      read_table();

      // pass 2 with records flowing and a read every cycle
      start_frame(0);
      set_reader(READ_SEQUENTIAL);
      while (seen_count < 64 && frame_active)
        @(posedge clk);
      if (!frame_active)
        fail("frame ended before the reset in pass 2");
      core_reset_pulse(0.1 + 0.1 * random_below(8), 16.0, 0);
      wait_core_ready();
      set_reader(READ_OFF);

      // copy
      start_frame(0);
      while (!copy_active && frame_active)
        @(posedge clk);
      wait_cycles(100 + random_below(400));
      core_reset_pulse(0.1 + 0.1 * random_below(8), 16.0, 0);
      wait_core_ready();
      read_table();

      // read burst with the core idle
      set_reader(READ_SEQUENTIAL);
      wait_cycles(50 + random_below(50));
      core_reset_pulse(0.1 + 0.1 * random_below(8), 16.0, 0);
      wait_core_ready();
      set_reader(READ_OFF);
      check_reset_values();

      // A frame_start at edges k and k + SWEEP_STEP after rst_n rises, one
      // reset for each k, tries every edge up to the first that accepts it.
      // Two starts share a reset to halve the run, and they are far enough
      // apart that each stands alone.
      for (int k = 1; k <= SWEEP_STEP; k++) begin
        int started;
        int expected;
        bit probe_reset;
        bit probe_leave;
        bit probe_status;
        probe_reset = (k % 37 == 5);
        probe_leave = (k % 37 == 18);
        probe_status = (k % 37 == 30);
        started = frames_started;
        expected = (k + SWEEP_STEP == FIRST_START_EDGE) ? 1 : 0;
        fork
          core_reset_pulse(0.05 + 0.1 * random_below(9), 16.0, k, k + SWEEP_STEP);
          if (probe_reset) begin
            int status;
            int waits;
            logic [31:0] rdata;
            wait (rst_n == 1'b0);
            ahb_access(1'b1, X_MIN, 32'h0000_1234, 3'd2, status, waits, rdata);
            if (status != ERROR)
              fail($sformatf("register write while the core is in reset ended %s", status_name(status)));
            wait_local_status(1'b0, 40);
            expect_register(X_MIN, 32'h0);
          end
          if (probe_status) begin
            wait (rst_n == 1'b0);
            wait_local_status(1'b1, 12);
            wait_local_status(1'b0, 40);
          end
          if (probe_leave) begin
            int status;
            int waits;
            logic [31:0] rdata;
            real leave_time;
            real unused;
            wait (core_run == 1'b0);
            wait (rst_n == 1'b1);
            @(posedge clk);
            leave_time = $realtime + 2.0 * period_ns;
            ahb_acquire();
            @(negedge hclk);
            u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, Y_MIN, 32'h00AB_CDEF, 0, leave_time);
            u_ahb.collect(status, waits, rdata, unused);
            ahb_release();
            shadow_known[Y_MIN >> 2] = 0;
            wait_local_status(1'b0, 40);
            reg_read(Y_MIN, rdata);
            if (status == OKAY && rdata !== 32'h00AB_CDEF)
              fail($sformatf("write in the first cycle after reset ended OKAY but Y_MIN reads %h", rdata));
            if (status == ERROR && rdata !== 32'h0)
              fail($sformatf("write in the first cycle after reset ended ERROR but Y_MIN reads %h", rdata));
            $display("write in the first hclk cycle after the core left reset: %s", status_name(status));
            reg_write(Y_MIN, 32'h0055_0055);
            expect_register(Y_MIN, 32'h0055_0055);
            reg_write(Y_MIN, 32'h0);
          end
        join
        wait_reset_edge(FIRST_START_EDGE + 2);
        if (frames_started != started + expected)
          fail($sformatf("%0d frames started after frame_start at edges %0d and %0d after rst_n rose",
                         frames_started - started, k, k + SWEEP_STEP));
        if (frames_started == started) begin
          wait_idle(10);
          pulse_frame_start();
          if (frames_started != started + 1)
            fail($sformatf("no frame started after the reset with frame_start at edges %0d and %0d", k,
                           k + SWEEP_STEP));
        end
        if (k >= SWEEP_STEP - 8 || k % 16 == 3 || k <= 5) begin
          reg_read(IGNORED_STARTS, data);
          if (data !== 32'(ignored_model))
            fail($sformatf("IGNORED_STARTS %0d, expected %0d, frame_start at edges %0d and %0d after rst_n rose",
                           data, ignored_model, k, k + SWEEP_STEP));
        end
      end

      // a whole frame after the last reset
      core_reset_pulse(0.37, 16.0, 0);
      wait_core_ready();
      run_frame(0);

      ray_phase_resets();

      // a reset through the test mode bypass, and a whole frame after it
      test_mode_reset();
      run_frame(0);
      $display("transfers while the core was in reset: %0d", transfers_in_reset);
    endtask

    // hresetn in each hclk cycle of a register write handshake while a frame runs
    task test_ahb_reset();
      int waits_normal;
      int status;
      int waits;
      logic [31:0] rdata;
      logic [31:0] probe_value;
      real unused;
      logic [31:0] targets [8];
      int done_before;
      load_case(0, "random_small");
      stage_case(0);
      targets = '{X_MIN, Y_MIN, Z_MIN, Z_MAX, 32'h100, 32'h1E4, 32'h26C, 32'h3BC};

      probe_value = case_register[32'h1C0 >> 2] ^ 32'h5A5A;
      ahb_access(1'b1, 32'h1C0, probe_value, 3'd2, status, waits_normal, rdata);
      note_write(32'h1C0, probe_value, status, core_resets);
      stage_case(0);
      $display("register write handshake: %0d wait states", waits_normal);

      start_frame(0);
      done_before = frames_done;
      staged_slot = UNSTAGED;
      for (int j = 1; j <= 2 * (waits_normal + 4); j++) begin
        logic [31:0] address;
        logic [31:0] value;
        logic [31:0] old;
        logic [31:0] neighbour;
        logic [31:0] neighbour_value;
        int cut_at;
        cut_at = (j - 1) % (waits_normal + 4) + 1;
        address = targets[j % 8];
        neighbour = targets[(j + 3) % 8];
        neighbour_value = (32'h00C3_0A5A ^ j) & register_mask(neighbour);
        old = shadow[address[9:2]];
        value = ~old & register_mask(address);
        ahb_acquire();
        @(negedge hclk);
        u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, address, value, cut_at, 0.0);
        u_ahb.collect(status, waits, rdata, unused);
        if (status == ERROR)
          fail("write cut by hresetn ended ERROR");
        wait (ahb_hresetn == 1'b0);
        @(negedge hclk);
        u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, neighbour, neighbour_value, 0, 0.0);
        u_ahb.collect(status, waits, rdata, unused);
        ahb_release();
        if (status != OKAY)
          fail($sformatf("write in the first cycle after hresetn ended %s", status_name(status)));
        shadow_known[neighbour[9:2]] = 0;
        reg_read(neighbour, rdata);
        if (status == OKAY && rdata !== neighbour_value)
          fail($sformatf("write in the first cycle after hresetn ended OKAY but %h reads %h", neighbour, rdata));
        shadow_known[address[9:2]] = 0;
        reg_read(address, rdata);
        if (rdata !== old && rdata !== value)
          fail($sformatf("register %h read %h after hresetn cut its write of %h over %h", address, rdata, value,
                         old));
        $display("hresetn from cycle %0d of a register write: %s", cut_at - 1, rdata === value ? "written" :
                 "not written");
      end
      if (frames_done != done_before)
        fail("frame ended before the hresetn sweep did");

      // no other register changed
      read_all_staging();
      stage_case(0);
      wait_done(done_before + 1, frame_limit(0));
      check_frame_registers(0, 0);
      read_table();
      pulse_frame_release();
      expect_register(LOCAL_STATUS, 32'h0);
    endtask

    // both resets at their minimum length from random points
    task test_both_resets();
      int status;
      int waits;
      logic [31:0] rdata;
      real unused;
      load_case(0, "random_small");
      for (int i = 0; i < 3; i++) begin
        start_frame(0);
        set_reader(READ_SEQUENTIAL);
        wait_cycles(200 + random_below(12000));
        fork
          core_reset_pulse(0.05 + 0.1 * random_below(9), 16.0, 0);
          begin
            wait (rst_n == 1'b0);
            u_ahb.reset_pulse(4);
          end
        join
        wait_core_ready();
        set_reader(READ_OFF);
        $display("both resets at cycle %0d, %0d cycles into a frame", reset_fall_cycle,
                 reset_fall_cycle - frame_start_cycle);
      end

      // rst_n in each cycle of a register read handshake
      for (int j = 0; j < 12; j++) begin
        logic [31:0] value;
        value = 32'h0012_3456 + j;
        reg_write(X_MIN, value);
        ahb_acquire();
        @(negedge hclk);
        u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, X_MIN, 32'h0, 0, 0.0);
        fork
          begin
            @(posedge hclk);
            #(2.5 * j + 0.3);
            rst_n = 1'b0;
            #(16.0);
            rst_n = 1'b1;
          end
          u_ahb.collect(status, waits, rdata, unused);
        join
        ahb_release();
        if (status == OKAY && rdata !== value)
          fail($sformatf("register read cut by rst_n ended OKAY with %h", rdata));
        if (status == ABORT)
          fail("register read aborted");
        $display("rst_n %0.1f ns into a register read: %s", 2.5 * j + 0.3, status_name(status));
        wait_core_ready();
      end
      check_reset_values();
      run_frame(0);
    endtask

    task test_ahb_errors();
      int status;
      int waits;
      logic [31:0] rdata;
      real finish_ns;
      real start_ns;
      logic [31:0] unmapped [];
      logic [31:0] read_only [6];
      logic [31:0] depth_value;
      int done_before;
      load_case(0, "random_small");
      load_case(1, "one_camera");
      stage_case(0);

      // addresses not listed
      unmapped = '{32'h008, 32'h00C, 32'h03C, 32'h040, 32'h0FC, 32'h130, 32'h134, 32'h13C, 32'h170, 32'h1FC,
                   32'h230, 32'h27C, 32'h280, 32'h2A4, 32'h2FC, 32'h3C0, 32'h3FC, 32'h400, 32'h800, 32'hFFC,
                   32'h016, 32'h101};
      foreach (unmapped[i]) begin
        ahb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'd2, status, waits, rdata);
        if (status != ERROR)
          fail($sformatf("write to %h ended %s", unmapped[i], status_name(status)));
        ahb_access(1'b0, unmapped[i], 32'h0, 3'd2, status, waits, rdata);
        if (status != ERROR)
          fail($sformatf("read of %h ended %s", unmapped[i], status_name(status)));
      end

      // sizes other than a word
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_access(1'b1, X_MIN, 32'h00FF_FFFF, size[2:0], status, waits, rdata);
        if (status != ERROR)
          fail($sformatf("write of size %0d ended %s", size, status_name(status)));
        ahb_access(1'b0, ID, 32'h0, size[2:0], status, waits, rdata);
        if (status != ERROR)
          fail($sformatf("read of ID with size %0d ended %s", size, status_name(status)));
        ahb_access(1'b0, CELL_SHIFT, 32'h0, size[2:0], status, waits, rdata);
        if (status != ERROR)
          fail($sformatf("read of CELL_SHIFT with size %0d ended %s", size, status_name(status)));
      end

      // read-only registers and camera counts out of range
      read_only = '{ID, LOCAL_STATUS, FRAME_STATUS, FRAME_COUNT, PASS1_CYCLES, PASS2_CYCLES};
      foreach (read_only[i])
        reg_write(read_only[i], 32'hFFFF_FFFF);
        reg_write(CAMERA_COUNT, 32'd0);
      reg_write(CAMERA_COUNT, 32'd7);
      reg_write(CAMERA_COUNT, 32'h0000_0102);
      reg_write(CAMERA_COUNT, 32'h0080_0003);
      expect_register(ID, ID_VALUE);
      expect_register(LOCAL_STATUS, 32'h0);
      expect_register(FRAME_STATUS, 32'h100);
      expect_register(FRAME_COUNT, 32'h0);
      expect_register(PASS1_CYCLES, 32'h0);
      expect_register(PASS2_CYCLES, 32'h0);
      read_all_staging();

      // higher address bits and write data bits 31:24 are not looked at
      reg_write(32'h0001_F018, 32'hA5C3_2211);
      expect_register(X_MIN, 32'h00C3_2211);
      expect_register(32'hFFFF_E018, 32'h00C3_2211);
      reg_write(32'h8000_0010, 32'hFF00_0004);
      expect_register(CAMERA_COUNT, 32'h4);
      expect_register(32'h0000_1000, ID_VALUE);
      reg_write(32'h0000_1028, 32'h0);
      reg_read(32'h0000_1400, rdata);

      // IDLE and BUSY, pipelined transfers, an ERROR between them, and a
      // slave that is not selected
      ahb_acquire();
      @(negedge hclk);
      u_ahb.issue(1'b1, 2'b00, 1'b1, 3'd2, 3'd0, X_MIN, 32'h0000_0001, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd1, ID, 32'h0, 0, 0.0);
      u_ahb.issue(1'b1, 2'b01, 1'b0, 3'd2, 3'd1, LOCAL_STATUS, 32'h0, 0, 0.0);
      u_ahb.issue(1'b1, 2'b11, 1'b0, 3'd2, 3'd1, LOCAL_STATUS, 32'h0, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, X_MIN, 32'h0011_2233, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, X_MIN, 32'h0, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, ID, 32'h0, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, 32'h008, 32'h1, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, ID, 32'h0, 0, 0.0);
      u_ahb.issue(1'b0, 2'b10, 1'b1, 3'd2, 3'd0, Z_MIN, 32'h00FF_0000, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, Y_MIN, 32'h0044_5566, 0, 0.0);
      u_ahb.issue(1'b0, 2'b10, 1'b0, 3'd2, 3'd0, Y_MIN, 32'h0, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, Y_MIN, 32'h0, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, LOCAL_STATUS, 32'h0, 0, 0.0);
      begin
        int expected_status [14];
        logic [31:0] expected_data [14];
        bit check_data [14];
        bit no_wait [14];
        expected_status = '{OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, ERROR, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY};
        expected_data = '{32'h0, ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0011_2233, ID_VALUE, 32'h0, ID_VALUE, 32'h0,
                          32'h0, 32'h0, 32'h0044_5566, 32'h0};
        check_data = '{0, 1, 0, 1, 0, 1, 1, 0, 1, 0, 0, 0, 1, 1};
        no_wait = '{1, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 0, 1};
        for (int i = 0; i < 14; i++) begin
          u_ahb.collect(status, waits, rdata, finish_ns);
          if (status != expected_status[i])
            fail($sformatf("pipelined transfer %0d ended %s", i, status_name(status)));
          if (check_data[i] && status == OKAY && rdata !== expected_data[i])
            fail($sformatf("pipelined transfer %0d read %h, expected %h", i, rdata, expected_data[i]));
          if (no_wait[i] && waits != 0)
            fail($sformatf("pipelined transfer %0d took %0d wait states", i, waits));
        end
      end
      ahb_release();
      shadow[X_MIN >> 2] = 32'h0011_2233;
      shadow[Y_MIN >> 2] = 32'h0044_5566;
      read_all_staging();
      stage_case(0);

      // writes in the load phase wait for the broadcast and act at the next frame
      depth_value = case_register[256 + (32'h300 >> 2)];
      ahb_acquire();
      wait_idle(1000);
      @(posedge clk);
      frame_start_next = 1'b1;
      @(posedge clk);
      frame_start_next = 1'b0;
      start_ns = $realtime;
      @(negedge hclk);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, 32'h300, depth_value, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, 32'h300, 32'h0, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, ID, 32'h0, 0, 0.0);
      u_ahb.collect(status, waits, rdata, finish_ns);
      if (status != OKAY || finish_ns - start_ns < 101.0 * period_ns)
        fail($sformatf("write in the load phase ended %s after %0.1f ns", status_name(status), finish_ns - start_ns));
      $display("write issued at frame_start completed %0.1f ns later", finish_ns - start_ns);
      u_ahb.collect(status, waits, rdata, finish_ns);
      if (status != OKAY || rdata !== (depth_value & 32'hFFFF))
        fail($sformatf("read in the load phase ended %s with %h", status_name(status), rdata));
      u_ahb.collect(status, waits, rdata, finish_ns);
      if (status != OKAY || waits != 0 || rdata !== ID_VALUE)
        fail("ID read after the load phase");
      ahb_release();
      shadow[32'h300 >> 2] = depth_value & 32'hFFFF;
      staged_slot = UNSTAGED;
      if (frames_started != 1 || frame_slot != 0)
        fail("first frame not started");

      // IGNORED_STARTS counts starts while busy and clears on any write
      for (int i = 0; i < 5; i++)
        pulse_frame_start();
      expect_register(IGNORED_STARTS, 32'(ignored_model));
      reg_write(IGNORED_STARTS, 32'hFFFF_FFFF);
      expect_register(IGNORED_STARTS, 32'h0);
      for (int i = 0; i < 3; i++)
        pulse_frame_start();
      expect_register(IGNORED_STARTS, 32'd3);

      // the second case staged during the first frame
      stage_case(1);
      done_before = frames_done;
      wait_done(done_before + 1, frame_limit(0));
      check_frame_registers(0, 0);
      read_table();
      pulse_frame_release();
      run_frame(1);
    endtask

    // a value that a write could set and that the register does not hold
    function logic [31:0] other_value(input logic [31:0] address);
      logic [7:0] word;
      word = address[9:2];
      if (address[11:0] == CAMERA_COUNT[11:0])
        return (shadow[word] == 32'd3) ? 32'd5 : 32'd3;
      return ~shadow[word] & register_mask(address);
    endfunction

    function logic [31:0] random_word();
      return {16'(random_below(65536)), 16'(random_below(65536))};
    endfunction

    task user_write(input logic [31:0] address, input logic [31:0] data);
      reg_write(address, data, AUTO, USER);
    endtask

    // outcomes of pipelined transfers, in the order they were issued
    function void expect_transfer(input string label, input int status, input int waits, input bit check = 0,
                                  input logic [31:0] data = 32'h0);
      expected_label.push_back(label);
      expected_status.push_back(status);
      expected_waits.push_back(waits);
      expected_check.push_back(check);
      expected_data.push_back(data);
    endfunction

    task collect_expected();
      int status;
      int waits;
      logic [31:0] rdata;
      real finish_ns;
      while (expected_status.size() > 0) begin
        string label;
        int want_status;
        int want_waits;
        bit check;
        logic [31:0] want_data;
        label = expected_label.pop_front();
        want_status = expected_status.pop_front();
        want_waits = expected_waits.pop_front();
        check = expected_check.pop_front();
        want_data = expected_data.pop_front();
        u_ahb.collect(status, waits, rdata, finish_ns);
        if (want_status != ANY && status != want_status)
          fail($sformatf("%s ended %s, expected %s", label, status_name(status), status_name(want_status)));
        if (want_waits >= 0 && waits != want_waits)
          fail($sformatf("%s took %0d wait states, expected %0d", label, waits, want_waits));
        if (check && status == OKAY && rdata !== want_data)
          fail($sformatf("%s read %h, expected %h", label, rdata, want_data));
      end
    endtask

    // one random offset of each kind, with random bits above the window
    function logic [31:0] random_address();
      logic [31:0] upper;
      logic [31:0] offset;
      int pick;
      logic [31:0] file_read_only [4];
      file_read_only = '{FRAME_STATUS, FRAME_COUNT, PASS1_CYCLES, PASS2_CYCLES};
      upper = random_word();
      pick = random_below(16);
      if (pick == 0) begin
        offset = ID;
      end else if (pick == 1) begin
        offset = LOCAL_STATUS;
      end else if (pick <= 8) begin
        do
          offset = 32'(random_below(240)) << 2;
        while (register_kind(offset) != STAGING);
      end else if (pick <= 10) begin
        offset = file_read_only[random_below(4)];
      end else if (pick == 11) begin
        offset = IGNORED_STARTS;
      end else if (pick <= 14) begin
        do
          offset = 32'(random_below(1024)) << 2;
        while (register_kind(offset) != UNMAPPED);
      end else begin
        offset = (32'(random_below(1024)) << 2) + 32'(1 + random_below(3));
      end
      return {upper[31:12], offset[11:0]};
    endfunction

    // Random transfers back to back, with ahb_hprot, ahb_hburst, the size and
    // the transfer type drawn for each. The outcome of each is predicted in
    // issue order from a copy of the shadow.
    task random_traffic(input int count);
      logic [31:0] model [0:255];
      int          ignored;
      int          user_writes;
      int          resets_before;

      for (int a = 0; a < 256; a++)
        model[a] = shadow[a];
      ignored = ignored_model;
      user_writes = 0;
      resets_before = core_resets;
      ahb_acquire();
      @(negedge hclk);
      for (int i = 0; i < count; i++) begin
        logic        select;
        logic [1:0]  trans;
        logic        write;
        logic [2:0]  size;
        logic [3:0]  protection;
        logic [31:0] address;
        logic [31:0] data;
        int          kind;
        int          status;
        int          pick;
        string       label;

        select = (random_below(25) != 0);
        pick = random_below(20);
        trans = (pick == 0) ? 2'b00 : (pick == 1) ? 2'b01 : (pick <= 4) ? 2'b11 : 2'b10;
        write = random_below(2) == 1;
        size = (random_below(10) == 0) ? 3'(random_below(8)) : 3'd2;
        protection = 4'(random_below(16));
        address = random_address();
        kind = register_kind(address);
        data = random_word();
        if (address[11:0] == CAMERA_COUNT[11:0] && random_below(3) != 0)
          data = 32'(random_below(8));
        label = $sformatf("random transfer %0d (%s %s to %h, size %0d, hprot %b, htrans %b, hsel %b)", i,
                          protection_name(protection), write ? "write" : "read", address, size, protection, trans,
                          select);
        u_ahb.issue(select, trans, write, size, 3'(random_below(8)), address, data, 0, 0.0, protection);

        if (!select || !trans[1]) begin
          expect_transfer(label, OKAY, 0);
          continue;
        end
        status = access_status(write, address, data, size, protection);
        if (write && !protection[1])
          user_writes++;
        if (status == ERROR && (size != 3'd2 || kind == UNMAPPED || kind == LOCAL_RO || kind == FILE_RO
                                || (write && !protection[1]))) begin
          expect_transfer(label, ERROR, 1);
        end else if (write) begin
          expect_transfer(label, status, -1);
          if (status == OKAY && kind == STAGING)
            model[address[9:2]] = data & register_mask(address);
          if (status == OKAY && address[11:0] == IGNORED_STARTS[11:0])
            ignored = 0;
        end else if (kind == STAGING) begin
          expect_transfer(label, status, -1, 1, model[address[9:2]]);
        end else if (address[11:0] == ID[11:0]) begin
          expect_transfer(label, status, 0, 1, ID_VALUE);
        end else if (address[11:0] == LOCAL_STATUS[11:0]) begin
          expect_transfer(label, status, 0, 1, 32'h0);
        end else if (address[11:0] == IGNORED_STARTS[11:0]) begin
          expect_transfer(label, status, -1, 1, 32'(ignored));
        end else begin
          expect_transfer(label, status, -1);
        end
      end
      collect_expected();
      ahb_release();

      // the shadow follows the writes that the prediction let through
      for (int a = 0; a < 256; a++)
        if (register_kind({22'h0, a[7:0], 2'b00}) == STAGING && model[a] !== shadow[a]) begin
          shadow[a] = model[a];
          staged_slot = UNSTAGED;
        end
      if (ignored == 0)
        ignored_model = 0;
      if (core_resets != resets_before)
        fail("core reset during random traffic");
      random_transfers += count;
      random_user_writes += user_writes;
    endtask

    // user writes through one frame, counted by the phase that FRAME_STATUS
    // showed just before each, with random traffic between them
    task user_writes_in_frame(input int slot);
      int          per_phase [8];
      int          done_before;
      int          step;
      logic [31:0] status;
      logic [31:0] targets [8];
      targets = '{CAMERA_COUNT, X_MIN, Z_MAX, 32'h140, 32'h26C, 32'h3BC, IGNORED_STARTS, FRAME_COUNT};
      foreach (per_phase[p])
        per_phase[p] = 0;
      done_before = frames_done;
      step = 0;
      while (frames_done == done_before) begin
        logic [31:0] address;
        address = targets[step % 8];
        reg_read(FRAME_STATUS, status, AUTO, USER);
        user_write(address, other_value(address));
        if (status[0] === 1'b1)
          per_phase[status[6:4]]++;
        if (step % 40 == 20)
          random_traffic(8);
        step++;
      end
      $display("user writes in a frame by phase: pass 1 %0d, prefix %0d, pass 2 %0d, copy %0d, done %0d",
               per_phase[2], per_phase[3], per_phase[4], per_phase[5], per_phase[6]);
      for (int p = 2; p <= 5; p++)
        if (per_phase[p] == 0)
          fail($sformatf("no user write in frame phase %0d", p));
    endtask

    task test_user_access();
      int          status;
      int          waits;
      logic [31:0] rdata;
      real         start_ns;
      real         finish_ns;
      real         user_finish_ns;
      real         unused;
      logic [31:0] depth_value;
      logic [31:0] x_value;
      logic [31:0] y_value;
      logic [31:0] unmapped [6];
      int          started;
      load_case(0, "random_small");
      check_reset_values();
      expect_register(ID, ID_VALUE, USER);
      stage_case(0);

      // a user write to every word of the window, then privileged read-back
      for (int a = 0; a < 1024; a++) begin
        logic [31:0] address;
        address = (random_word() & 32'hFFFF_F000) | (32'(a) << 2);
        user_write(address, other_value(address));
      end
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          ahb_access(1'b1, X_MIN, other_value(X_MIN), size[2:0], status, waits, rdata, USER);
          if (status != ERROR || waits != 1)
            fail($sformatf("user write of size %0d ended %s after %0d wait states", size, status_name(status),
                           waits));
        end
      read_all_staging();
      expect_register(ID, ID_VALUE);
      expect_register(LOCAL_STATUS, 32'h0);
      expect_register(FRAME_STATUS, 32'h100);
      expect_register(IGNORED_STARTS, 32'h0);
      expect_register(FRAME_COUNT, 32'h0);
      expect_register(PASS1_CYCLES, 32'h0);
      expect_register(PASS2_CYCLES, 32'h0);

      // user reads are served as privileged ones
      read_all_staging(USER);
      expect_register(LOCAL_STATUS, 32'h0, USER);
      expect_register(FRAME_STATUS, 32'h100, USER);
      expect_register(IGNORED_STARTS, 32'h0, USER);
      expect_register(FRAME_COUNT, 32'h0, USER);
      expect_register(PASS1_CYCLES, 32'h0, USER);
      expect_register(PASS2_CYCLES, 32'h0, USER);
      unmapped = '{32'h008, 32'h03C, 32'h130, 32'h2A4, 32'h3C0, 32'h016};
      foreach (unmapped[i])
        reg_read(unmapped[i], rdata, ERROR, USER);

      // user and privileged transfers back to back, behind wait states and
      // behind zero-wait transfers
      x_value = other_value(X_MIN);
      y_value = other_value(Y_MIN);
      ahb_acquire();
      @(negedge hclk);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, X_MIN, x_value, 0, 0.0);
      expect_transfer("privileged write of X_MIN", OKAY, -1);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, X_MIN, ~x_value, 0, 0.0, USER);
      expect_transfer("user write of X_MIN behind a handshake", ERROR, 1);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, X_MIN, 32'h0, 0, 0.0);
      expect_transfer("privileged read of X_MIN after a user write", OKAY, -1, 1, x_value);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, ID, 32'h0, 0, 0.0, USER);
      expect_transfer("user read of ID", OKAY, 0, 1, ID_VALUE);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, Y_MIN, ~y_value, 0, 0.0, USER);
      expect_transfer("user write of Y_MIN behind a zero-wait read", ERROR, 1);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, Y_MIN, y_value, 0, 0.0);
      expect_transfer("privileged write of Y_MIN behind an ERROR", OKAY, -1);
      u_ahb.issue(1'b1, 2'b11, 1'b0, 3'd2, 3'd0, Y_MIN, 32'h0, 0, 0.0, USER);
      expect_transfer("user read of Y_MIN", OKAY, -1, 1, y_value);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, ID, 32'hFFFF_FFFF, 0, 0.0, USER);
      expect_transfer("user write of ID", ERROR, 1);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, IGNORED_STARTS, 32'h0, 0, 0.0, USER);
      expect_transfer("user write of IGNORED_STARTS behind an ERROR", ERROR, 1);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, 32'h008, 32'h0, 0, 0.0, USER);
      expect_transfer("user write of 0x008", ERROR, 1);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, LOCAL_STATUS, 32'h0, 0, 0.0);
      expect_transfer("privileged read of LOCAL_STATUS behind an ERROR", OKAY, 0, 1, 32'h0);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, 32'h300, other_value(32'h300), 0, 0.0, USER);
      expect_transfer("user write of DEPTH_0 behind a zero-wait read", ERROR, 1);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, 32'h300, 32'h0, 0, 0.0);
      expect_transfer("privileged read of DEPTH_0", OKAY, -1, 1, shadow[32'h300 >> 2]);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, X_MIN, ~x_value, 0, 0.0, USER);
      expect_transfer("user write of X_MIN behind a read handshake", ERROR, 1);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, X_MIN, 32'h0, 0, 0.0, USER);
      expect_transfer("user read of X_MIN", OKAY, -1, 1, x_value);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, CAMERA_COUNT, other_value(CAMERA_COUNT), 0, 0.0, USER);
      expect_transfer("user write of CAMERA_COUNT", ERROR, 1);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, CAMERA_COUNT, 32'h0, 0, 0.0, USER);
      expect_transfer("user read of CAMERA_COUNT", OKAY, -1, 1, shadow[CAMERA_COUNT >> 2]);

      // IDLE and BUSY with either ahb_hprot, and a write for another slave
      u_ahb.issue(1'b1, 2'b00, 1'b1, 3'd2, 3'd0, X_MIN, ~x_value, 0, 0.0, USER);
      expect_transfer("IDLE user write", OKAY, 0);
      u_ahb.issue(1'b1, 2'b01, 1'b1, 3'd2, 3'd1, X_MIN, ~x_value, 0, 0.0, USER);
      expect_transfer("BUSY user write", OKAY, 0);
      u_ahb.issue(1'b1, 2'b01, 1'b1, 3'd2, 3'd1, IGNORED_STARTS, 32'h0, 0, 0.0, 4'b1111);
      expect_transfer("BUSY privileged write", OKAY, 0);
      u_ahb.issue(1'b1, 2'b00, 1'b1, 3'd2, 3'd0, Y_MIN, ~y_value, 0, 0.0, 4'b0010);
      expect_transfer("IDLE privileged write", OKAY, 0);
      u_ahb.issue(1'b0, 2'b10, 1'b1, 3'd2, 3'd0, X_MIN, ~x_value, 0, 0.0, USER);
      expect_transfer("user write to another slave", OKAY, 0);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, X_MIN, 32'h0, 0, 0.0);
      expect_transfer("privileged read of X_MIN after IDLE and BUSY", OKAY, -1, 1, x_value);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, Y_MIN, 32'h0, 0, 0.0);
      expect_transfer("privileged read of Y_MIN after IDLE and BUSY", OKAY, -1, 1, y_value);
      collect_expected();
      ahb_release();
      shadow[X_MIN >> 2] = x_value;
      shadow[Y_MIN >> 2] = y_value;
      staged_slot = UNSTAGED;

      // random traffic with the core idle
      random_traffic(300);
      read_all_staging();

      // In the load phase a user write ends at once, while a privileged one
      // waits for the broadcast. A user write behind that one is sampled
      // when it completes.
      stage_case(0);
      depth_value = other_value(32'h304);
      started = frames_started;
      ahb_acquire();
      wait_idle(1000);
      @(posedge clk);
      frame_start_next = 1'b1;
      @(posedge clk);
      frame_start_next = 1'b0;
      start_ns = $realtime;
      @(negedge hclk);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, 32'h300, other_value(32'h300), 0, 0.0, USER);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, 32'h304, depth_value, 0, 0.0);
      u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, 32'h308, other_value(32'h308), 0, 0.0, USER);
      u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, 32'h300, 32'h0, 0, 0.0, USER);
      u_ahb.collect(status, waits, rdata, user_finish_ns);
      if (status != ERROR || waits != 1 || user_finish_ns - start_ns > 16.0 * hclk_half_ns)
        fail($sformatf("user write in the load phase ended %s after %0.1f ns", status_name(status),
                       user_finish_ns - start_ns));
      u_ahb.collect(status, waits, rdata, finish_ns);
      if (status != OKAY || finish_ns - start_ns < 101.0 * period_ns)
        fail($sformatf("privileged write in the load phase ended %s after %0.1f ns", status_name(status),
                       finish_ns - start_ns));
      u_ahb.collect(status, waits, rdata, finish_ns);
      if (status != ERROR || waits != 1)
        fail($sformatf("user write behind a load-phase write ended %s after %0d wait states",
                       status_name(status), waits));
      u_ahb.collect(status, waits, rdata, finish_ns);
      if (status != OKAY || rdata !== shadow[32'h300 >> 2])
        fail($sformatf("user read in the load phase ended %s with %h", status_name(status), rdata));
      ahb_release();
      $display("user write issued at frame_start ended %0.0f ns later", user_finish_ns - start_ns);
      shadow[32'h304 >> 2] = depth_value & register_mask(32'h304);
      staged_slot = UNSTAGED;
      if (frames_started != started + 1 || frame_slot != 0)
        fail("frame not started with the load-phase writes");

      // ignored starts survive a user write
      for (int i = 0; i < 3; i++)
        pulse_frame_start();
      user_write(IGNORED_STARTS, 32'h0);
      expect_register(IGNORED_STARTS, 32'(ignored_model));
      if (ignored_model == 0)
        fail("no ignored start counted");

      // the rest of the frame
      user_writes_in_frame(0);
      check_frame_registers(0, 0);
      read_table();
      pulse_frame_release();
      read_all_staging();

      // with the core in reset, reads of local registers are served and
      // every user write ends at once
      fork
        core_reset_pulse(0.3, 400.0, 0);
        begin
          wait (rst_n == 1'b0);
          wait_local_status(1'b1, 12);
          expect_register(LOCAL_STATUS, 32'h1, USER);
          expect_register(ID, ID_VALUE, USER);
          user_write(X_MIN, 32'h0012_3456);
          user_write(CAMERA_COUNT, 32'd3);
          user_write(IGNORED_STARTS, 32'h0);
          user_write(32'h300, 32'h1234);
          user_write(ID, 32'h0);
          user_write(32'h00C, 32'h0);
          reg_read(X_MIN, rdata, ERROR, USER);
          reg_write(Y_MIN, 32'h0000_4321, ERROR);
          user_write(Y_MIN, 32'h0000_4321);
          expect_register(LOCAL_STATUS, 32'h1);
        end
      join
      wait_core_ready();
      check_reset_values();

      // A user write sampled in the first hclk cycle after rst_n rises and
      // in each of the seven after it, each with a privileged write behind it.
      // The core's reset reaches the AHB side through a synchronizer, so the
      // privileged write may end either way.
      for (int k = 0; k < 8; k++) begin
        real rise_ns;
        logic [31:0] z_value;
        int z_status;
        int z_waits;
        z_value = 32'h0012_0034 + 32'(k);
        fork
          core_reset_pulse(0.05 + 0.1 * random_below(9), 16.0, 0);
          begin
            wait (rst_n == 1'b0);
            rise_ns = reset_fall_ns + $ceil(16.0 / period_ns) * period_ns;
            ahb_acquire();
            @(negedge hclk);
            u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, Y_MIN, 32'h00AB_CDEF, 0,
                        rise_ns + 2.0 * hclk_half_ns * k, USER);
            u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, Z_MIN, z_value, 0, 0.0);
            u_ahb.collect(status, waits, rdata, finish_ns);
            u_ahb.collect(z_status, z_waits, rdata, unused);
            ahb_release();
          end
        join
        if (status != ERROR || waits != 1)
          fail($sformatf("user write %0d hclk cycles after rst_n rose ended %s after %0d wait states", k,
                         status_name(status), waits));
        if (user_write_sampled_ns <= rise_ns + 2.0 * hclk_half_ns * k
            || user_write_sampled_ns > rise_ns + 2.0 * hclk_half_ns * (k + 1))
          fail($sformatf("user write sampled %0.3f ns after rst_n rose, not in cycle %0d",
                         user_write_sampled_ns - rise_ns, k));
        wait_core_ready();
        shadow_known[Z_MIN >> 2] = 0;
        expect_register(Y_MIN, 32'h0);
        reg_read(Z_MIN, rdata);
        if (z_status == OKAY && rdata !== z_value)
          fail($sformatf("privileged write behind a user write after rst_n ended OKAY but Z_MIN reads %h", rdata));
        if (z_status == ERROR && rdata !== 32'h0)
          fail($sformatf("privileged write behind a user write after rst_n ended ERROR but Z_MIN reads %h", rdata));
        $display("user write in hclk cycle %0d after rst_n rose: %s, privileged write behind it: %s", k,
                 status_name(status), status_name(z_status));
      end

      // transfers from the first hclk cycle after hresetn rises, the first a
      // user write and then a user read
      x_value = 32'h0031_4159;
      for (int k = 0; k < 2; k++) begin
        ahb_acquire();
        fork
          u_ahb.reset_pulse(4);
          begin
            wait (ahb_hresetn == 1'b0);
            @(negedge hclk);
            if (k == 0)
              u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, X_MIN, ~x_value, 0, 0.0, USER);
            else
              u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, ID, 32'h0, 0, 0.0, USER);
            u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, X_MIN, 32'h0, 0, 0.0);
            expect_transfer("privileged read after hresetn", OKAY, -1, 1, shadow[X_MIN >> 2]);
            u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, X_MIN, x_value + 32'(k), 0, 0.0);
            expect_transfer("privileged write after hresetn", OKAY, -1);
            u_ahb.issue(1'b1, 2'b10, 1'b1, 3'd2, 3'd0, IGNORED_STARTS, 32'h0, 0, 0.0, USER);
            expect_transfer("user write of IGNORED_STARTS after hresetn", ERROR, 1);
            u_ahb.issue(1'b1, 2'b10, 1'b0, 3'd2, 3'd0, X_MIN, 32'h0, 0, 0.0, USER);
            expect_transfer("user read after hresetn", OKAY, -1, 1, x_value + 32'(k));
          end
        join
        u_ahb.collect(status, waits, rdata, finish_ns);
        if (k == 0 && (status != ERROR || waits != 1))
          fail($sformatf("user write in the first cycle after hresetn ended %s after %0d wait states",
                         status_name(status), waits));
        if (k == 0 && (user_write_sampled_ns <= hresetn_rise_ns
                       || user_write_sampled_ns > hresetn_rise_ns + 2.0 * hclk_half_ns + 0.001))
          fail($sformatf("user write sampled %0.3f ns after hresetn rose", user_write_sampled_ns - hresetn_rise_ns));
        if (k == 1 && (status != OKAY || waits != 0 || rdata !== ID_VALUE))
          fail($sformatf("user read of ID in the first cycle after hresetn ended %s with %h", status_name(status),
                         rdata));
        collect_expected();
        ahb_release();
        shadow[X_MIN >> 2] = x_value + 32'(k);
        staged_slot = UNSTAGED;
      end

      // random traffic again, then a whole frame from the restaged case
      random_traffic(100);
      read_all_staging();
      run_frame(0);
      read_all_staging();
      $display("random traffic: %0d transfers, %0d of them user writes", random_transfers, random_user_writes);
    endtask

  endclass

  bench_steps bench = new();

  // staging registers at their reset values drop every point (Z_MIN equals Z_MAX)
  initial begin
    slot_cameras[DEFAULTS] = 6;
    slot_points[DEFAULTS] = MAX_POINTS;
    slot_kept[DEFAULTS] = 0;
    for (int ch = 0; ch < 4; ch++)
      slot_channel_records[DEFAULTS * 4 + ch] = 0;
  end

  // clk domain checks
  always @(posedge clk) begin
    bit in_reset;
    int index;
    in_reset = !core_run;

    if (in_reset) begin
      if (scatter_valid !== 4'b0 || interval_ready !== 1'b0 || interval_data_valid !== 1'b0
          || frame_done !== 1'b0 || frame_busy !== 1'b1)
        bench.fail($sformatf("port not held in reset: valid %b ready %b data_valid %b done %b busy %b",
                             scatter_valid, interval_ready, interval_data_valid, frame_done, frame_busy));
      if (armed && previous_in_reset && frame_parity !== 1'b0)
        bench.fail("frame_parity not cleared by reset");
      for (int n = 0; n < 4; n++)
        if (scatter_valid[n] === 1'b1 && scatter_ready[n] === 1'b1)
          transfers_in_reset++;
      if (interval_valid && interval_ready === 1'b1)
        transfers_in_reset++;
      if (!previous_in_reset) begin
        core_resets++;
        reset_fall_cycle = cycle;
        if (core_state == S_FRAME)
          frames_abandoned++;
      end
      for (int i = 0; i < 4; i++) begin
        if (return_expected[i])
          reads_dropped++;
        return_expected[i] = 0;
      end
      core_state = S_RESET;
      frame_active = 0;
      parity_model = 1'b0;
      ignored_model = 0;
      frame_count_model = 0;
      table_released = 1;
      table_tag = ZERO_TABLE;
      if (!staging_in_progress)
        staged_slot = DEFAULTS;
      bench.reset_shadow();
    end else if (core_resets > 0) begin
      // the bench's synchronizer model lets the core out at edge 4
      if (previous_in_reset) begin
        core_state = S_CLEAR;
        release_edge_cycle = cycle - 3;
        clear_overrun = 0;
        armed = 1;
      end

      if (armed && $isunknown({frame_busy, frame_done, frame_parity, scatter_valid, interval_ready,
                               interval_data_valid}))
        bench.fail($sformatf("control output unknown: busy %b done %b parity %b valid %b ready %b data_valid %b",
                             frame_busy, frame_done, frame_parity, scatter_valid, interval_ready, interval_data_valid));
      if (armed && frame_parity !== parity_model)
        bench.fail($sformatf("frame_parity %b, expected %b", frame_parity, parity_model));

      case (core_state)
        S_CLEAR: begin
          if (frame_done !== 1'b0)
            bench.fail("frame_done during the clear after reset");
          if (frame_busy === 1'b1) begin
            if (interval_ready !== 1'b0)
              bench.fail("interval_ready high during the clear after reset");
            if (cycle - release_edge_cycle + 1 >= FIRST_START_EDGE && !clear_overrun) begin
              bench.fail($sformatf("frame_busy still high at edge %0d after rst_n rose",
                                   cycle - release_edge_cycle + 1));
              clear_overrun = 1;
            end
          end else begin
            if (cycle - release_edge_cycle + 1 != FIRST_START_EDGE)
              bench.fail($sformatf("frame_busy low first at edge %0d after rst_n rose, expected %0d",
                                   cycle - release_edge_cycle + 1, FIRST_START_EDGE));
            if (interval_ready !== 1'b1)
              bench.fail("interval_ready not raised when frame_busy fell after reset");
            core_state = S_IDLE;
          end
        end
        S_IDLE: begin
          if (frame_busy !== 1'b0)
            bench.fail("frame_busy high with no frame");
          if (frame_done !== 1'b0)
            bench.fail("frame_done with no frame");
          if (interval_ready !== 1'b1)
            bench.fail("interval_ready low with no frame");
        end
        S_FRAME: begin
          if (frame_busy !== 1'b1)
            bench.fail("frame_busy low during a frame");
          if (interval_ready === 1'b0) begin
            if (!copy_active) begin
              if (copy_seen)
                bench.fail("interval_ready low a second time in one frame");
              if (!table_released)
                bench.fail("interval_ready low while the pooling engine holds the table");
              copy_active = 1;
              copy_start_cycle = cycle;
            end
          end else if (copy_active) begin
            copy_active = 0;
            copy_seen = 1;
            copy_cycles = cycle - copy_start_cycle;
            if (copy_cycles < COPY_MIN)
              bench.fail($sformatf("copy took %0d cycles", copy_cycles));
            table_tag = frame_slot;
          end
          if (frame_done === 1'b1) begin
            if (seen_count != slot_kept[frame_slot])
              bench.fail($sformatf("frame_done with %0d of %0d records taken (per channel %0d %0d %0d %0d)", seen_count,
                                   slot_kept[frame_slot], channel_seen[0], channel_seen[1], channel_seen[2],
                                   channel_seen[3]));
            if (!copy_seen || copy_active)
              bench.fail("frame_done before the interval table was written");
            if (seen_count > 0 && largest_position != seen_count - 1)
              bench.fail($sformatf("largest position %0d with %0d records", largest_position, seen_count));
            frames_done++;
            frame_count_model = (frame_count_model + 1) % 65536;
            frame_done_cycle = cycle;
            done_frame_start_cycle = frame_start_cycle;
            table_released = 0;
            frame_active = 0;
            core_state = S_IDLE;
          end
        end
        default: ;
      endcase

      if (frame_start === 1'b1) begin
        if (core_state == S_IDLE && frame_busy === 1'b0) begin
          if (staged_slot == UNSTAGED)
            bench.fail("frame started while the staging registers were being written");
          core_state = S_FRAME;
          frame_active = 1;
          frame_slot = (staged_slot == UNSTAGED) ? DEFAULTS : staged_slot;
          frames_started++;
          frame_start_cycle = cycle;
          copy_active = 0;
          copy_seen = 0;
          parity_model = !parity_model;
          bench.clear_scoreboard();
        end else if (ignored_model < 65535) begin
          ignored_model++;
        end
      end
      if (frame_release === 1'b1) begin
        table_released = 1;
        release_cycle = cycle;
      end

      for (int n = 0; n < 4; n++) begin
        if (scatter_valid[n] === 1'b1 && frame_active && first_valid_cycle[n] < 0)
          first_valid_cycle[n] = cycle;
        if (scatter_valid[n] === 1'b1 && scatter_ready[n] === 1'b1)
          bench.take_record(n, scatter_data[n]);
      end
    end

    // interval reads
    index = int'(cycle % 4);
    if (!in_reset && core_resets > 0) begin
      if (return_expected[index]) begin
        if (interval_data_valid !== 1'b1)
          bench.fail($sformatf("interval read of word %0d not returned three cycles after it was accepted",
                               return_address[index]));
        else if (interval_data !== return_word[index])
          bench.fail($sformatf("interval word %0d read %h, expected %h", return_address[index], interval_data,
                               return_word[index]));
        else
          reads_matched++;
      end else if (interval_data_valid !== 1'b0) begin
        bench.fail("interval_data_valid without a read accepted three cycles before");
      end
    end
    return_expected[index] = 0;
    if (!in_reset && interval_valid && interval_ready === 1'b1) begin
      index = int'((cycle + 3) % 4);
      return_expected[index] = 1;
      return_address[index] = interval_address;
      return_word[index] = bench.expected_word(table_tag, interval_address);
      reads_accepted++;
    end

    previous_in_reset = in_reset;
    cycle = cycle + 1;

    if (bench.total_errors() >= error_limit)
      bench.finish_run();
    if (cycle > watchdog_cycles) begin
      bench.fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      bench.finish_run();
    end
  end

  // run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 20;
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    hclk_half_ns = 1.251;
    hclk_phase_ns = 0.31 + 0.137 * (seed % 7);
    for (int ch = 0; ch < 4; ch++)
      sink_mode[ch] = SINK_ALWAYS;
    case (test_name)
      "six_camera":   watchdog_cycles = 400000;
      "back_to_back": watchdog_cycles = 400000;
      "core_reset":   watchdog_cycles = 1500000;
      default:        watchdog_cycles = 300000;
    endcase
    bench.reset_shadow();
    bench.clear_scoreboard();
    $display("run %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns from %0.3f ns", test_name, seed, period_ns,
             2.0 * hclk_half_ns, hclk_phase_ns);

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          #(hclk_half_ns) hclk = ~hclk;
        end
      end
    join_none

    // power-on: both resets, then the clear. The design's assertions stay off
    // until the first reset has been released at every level, because the
    // state they look at is unknown until reset reaches it. The deepest reset
    // register, at the partitions' pins, releases at the sixth clk edge after
    // rst_n rises, and its gated flops take their first functional edge at
    // the seventh.
    $assertoff;
    #(40.3);
    rst_n = 1'b1;
    repeat (RESET_LEVELS + 2) @(posedge clk);
    $asserton;
    bench.wait_core_ready();
    if (test_name == "ahb_errors" || test_name == "core_reset" || test_name == "both_resets")
      bench.check_reset_values();

    case (test_name)
      "workload":     bench.test_workload();
      "six_camera":   bench.test_six_camera();
      "back_to_back": bench.test_back_to_back();
      "one_cell":     bench.test_one_cell_or_bank("one_cell");
      "one_bank":     bench.test_one_cell_or_bank("one_bank");
      "bounds":       bench.test_bounds();
      "backpressure": bench.test_backpressure();
      "core_reset":   bench.test_core_reset();
      "ahb_reset":    bench.test_ahb_reset();
      "both_resets":  bench.test_both_resets();
      "ahb_errors": begin
        bench.test_ahb_errors();
        bench.core_reset_pulse(0.37, 16.0, 0);
        bench.wait_core_ready();
        bench.test_user_access();
      end
      "word_hazard":  bench.test_word_hazard();
      "user_access":  bench.test_user_access();
      default:        bench.fail({"unknown test ", test_name});
    endcase

    bench.wait_cycles(20);
    bench.finish_run();
  end

endmodule

`default_nettype wire
