module voxel_sorter #(
  parameter bit WIDE_INTERVAL_RAM = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         frame_start,
  input  logic         frame_release,
  output logic         frame_busy,
  output logic         frame_done,
  output logic         frame_parity,

  output logic         scatter0_valid,
  input  logic         scatter0_ready,
  output logic [35:0]  scatter0_data,
  output logic         scatter1_valid,
  input  logic         scatter1_ready,
  output logic [35:0]  scatter1_data,
  output logic         scatter2_valid,
  input  logic         scatter2_ready,
  output logic [35:0]  scatter2_data,
  output logic         scatter3_valid,
  input  logic         scatter3_ready,
  output logic [35:0]  scatter3_data,

  input  logic         interval_valid,
  output logic         interval_ready,
  input  logic [10:0]  interval_address,
  output logic         interval_data_valid,
  output logic [107:0] interval_data,

  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // resets
  logic                  core_reset;
  logic                  frame_port_reset;
  logic                  interval_port_reset;
  logic                  scatter_port_reset;
  logic [1:0]            partition_reset_stage;
  logic                  partition_reset;

  // register handshake
  logic                  request;
  logic [7:0]            request_index;
  logic                  request_write;
  logic [23:0]           request_data;
  logic                  acknowledge;
  logic [31:0]           read_data;
  logic                  read_error;

  // staging registers as the broadcast reads them
  logic [2:0]            camera_count;
  logic [7:0]            broadcast_index;
  logic [31:0]           broadcast_value;

  // frame control
  logic                  busy;
  logic                  done;
  logic                  ready;
  logic [2:0]            active_camera_count;
  logic                  broadcast_start;
  logic                  broadcast_full;
  logic [1:0]            broadcast_phase;
  logic                  broadcast_done;
  logic                  dispatch_start;
  logic                  dispatch_first;
  logic                  dispatch_done;
  logic                  credits_home;
  logic                  prefix_start;
  logic                  prefix_done;
  logic                  copy_start;
  logic                  copy_done;
  logic                  clear_done;
  logic                  load_phase;
  logic                  ignored_starts_clear;
  logic [2:0]            phase;
  logic                  table_released;
  logic [15:0]           ignored_starts;
  logic [15:0]           frame_count;
  logic [23:0]           pass1_cycles;
  logic [23:0]           pass2_cycles;

  // configuration bus
  logic                  broadcast_valid;
  logic [6:0]            broadcast_address;
  logic [31:0]           broadcast_data;
  logic                  cfg_valid;
  logic [6:0]            cfg_address;
  logic [31:0]           cfg_data;

  // pixel work
  logic [3:0]            dispatch_valid;
  logic [3:0][36:0]      dispatch_data;
  logic [3:0]            dispatch_credit;
  logic [3:0]            pixel_valid;
  logic [3:0][36:0]      pixel_data;
  logic [3:0]            pixel_credit;

  // table operations
  logic [3:0]            prefix_read_valid;
  logic [1:0]            prefix_read_bank;
  logic [7:0]            prefix_read_row;
  logic [3:0]            prefix_write_valid;
  logic [1:0]            prefix_write_bank;
  logic [7:0]            prefix_write_row;
  logic [53:0]           prefix_write_data;
  logic                  copy_valid;
  logic [1:0]            copy_bank;
  logic [7:0]            copy_row;
  logic [3:0]            operation_valid;
  logic [3:0]            operation_write;
  logic [3:0]            operation_clear;
  logic [3:0][1:0]       operation_bank;
  logic [3:0][7:0]       operation_row;
  logic [3:0][53:0]      operation_data;
  logic [3:0]            table_valid;
  logic [3:0]            table_write;
  logic [3:0]            table_clear;
  logic [3:0][1:0]       table_bank;
  logic [3:0][7:0]       table_row;
  logic [3:0][53:0]      table_data;
  logic [3:0]            table_read_valid;
  logic [3:0][53:0]      table_read_data;
  logic [3:0]            return_valid;
  logic [3:0][53:0]      return_data;
  logic [3:0]            status_idle;
  logic [3:0]            partition_idle;

  // crossbar
  logic [3:0][3:0]       egress_valid;
  logic [3:0][119:0]     egress_data;
  logic [3:0][3:0]       egress_credit;
  logic [3:0][3:0]       ingress_valid;
  logic [3:0][119:0]     ingress_data;
  logic [3:0][3:0]       ingress_credit;

  // scatter paths
  logic [3:0]            partition_scatter_valid;
  logic [3:0][35:0]      partition_scatter_data;
  logic [3:0]            partition_scatter_credit;
  logic [3:0]            scatter_valid;
  logic [3:0][35:0]      scatter_data;
  logic [3:0]            scatter_ready;
  logic [3:0]            scatter_path_empty;
  logic                  scatter_empty;

  // interval table
  logic                  read_valid;
  logic [10:0]           read_address;
  logic [7:0][107:0]     table_read_words;
  logic                  write_valid;
  logic                  write_all;
  logic [1:0]            write_pair;
  logic [7:0]            write_row;
  logic [107:0]          write_even;
  logic [107:0]          write_odd;
  logic                  data_valid;

  // The block decodes a 4 KB window, no register is wider than 24 bits and
  // the AHB hints are ignored. The top's own scan inputs reach their chains
  // when the chains are stitched.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0]           unused_address;
  logic [7:0]            unused_data;
  logic [5:0]            unused_hints;
  logic [7:0]            unused_scan;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_address = ahb_haddr[31:12];
  assign unused_data = ahb_hwdata[31:24];
  assign unused_hints = {ahb_hburst, ahb_hprot[3:2], ahb_hprot[0]};
  assign unused_scan = scan_in[39:32];

  // core reset and the two stages to the partitions
  reset_synchronizer #(
    .PORT_COPIES(3)
  ) u_reset_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset),
    .port_reset({scatter_port_reset, interval_port_reset, frame_port_reset})
  );

  always_ff @(posedge clk) begin
    partition_reset_stage <= {partition_reset_stage[0], core_reset};
  end

  assign partition_reset = partition_reset_stage[1];

  // bus slave and register file
  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[11:0]),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hprot_privileged(ahb_hprot[1]),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata[23:0]),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .error(read_error),
    .core_reset(core_reset)
  );

  register_file u_register_file (
    .clk(clk),
    .reset(core_reset),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .request(request),
    .ahb_reset(!hresetn),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .error(read_error),
    .hold(load_phase),
    .frame_busy(busy),
    .frame_parity(frame_parity),
    .phase(phase),
    .table_released(table_released),
    .ignored_starts(ignored_starts),
    .frame_count(frame_count),
    .pass1_cycles(pass1_cycles),
    .pass2_cycles(pass2_cycles),
    .ignored_starts_clear(ignored_starts_clear),
    .camera_count(camera_count),
    .broadcast_index(broadcast_index),
    .broadcast_value(broadcast_value)
  );

  // frame sequence
  frame_controller u_frame_controller (
    .clk(clk),
    .reset(core_reset),
    .frame_start(frame_start),
    .frame_release(frame_release),
    .frame_busy(busy),
    .frame_done(done),
    .frame_parity(frame_parity),
    .interval_ready(ready),
    .camera_count(camera_count),
    .active_camera_count(active_camera_count),
    .broadcast_start(broadcast_start),
    .broadcast_full(broadcast_full),
    .broadcast_phase(broadcast_phase),
    .broadcast_done(broadcast_done),
    .dispatch_start(dispatch_start),
    .dispatch_first(dispatch_first),
    .dispatch_done(dispatch_done),
    .credits_home(credits_home),
    .prefix_start(prefix_start),
    .prefix_done(prefix_done),
    .copy_start(copy_start),
    .copy_done(copy_done),
    .clear_done(clear_done),
    .partition_idle(partition_idle),
    .scatter_empty(scatter_empty),
    .load_phase(load_phase),
    .ignored_starts_clear(ignored_starts_clear),
    .phase(phase),
    .table_released(table_released),
    .ignored_starts(ignored_starts),
    .frame_count(frame_count),
    .pass1_cycles(pass1_cycles),
    .pass2_cycles(pass2_cycles)
  );

  // configuration words to every partition
  config_broadcast u_config_broadcast (
    .clk(clk),
    .reset(core_reset),
    .start(broadcast_start),
    .full(broadcast_full),
    .phase(broadcast_phase),
    .done(broadcast_done),
    .register_index(broadcast_index),
    .register_value(broadcast_value),
    .cfg_valid(broadcast_valid),
    .cfg_address(broadcast_address),
    .cfg_data(broadcast_data)
  );

  channel_pipeline #(
    .WIDTH(39),
    .STAGES(2)
  ) u_config_channel (
    .clk(clk),
    .reset(core_reset),
    .in_valid(broadcast_valid),
    .in_data({broadcast_address, broadcast_data}),
    .out_valid(cfg_valid),
    .out_data({cfg_address, cfg_data})
  );

  // pixel work
  dispatcher u_dispatcher (
    .clk(clk),
    .reset(core_reset),
    .start(dispatch_start),
    .camera_count(active_camera_count),
    .credit(dispatch_credit),
    .pixel_valid(dispatch_valid),
    .pixel_data(dispatch_data),
    .first(dispatch_first),
    .done(dispatch_done),
    .credits_home(credits_home)
  );

  // prefix sum and copy through the table ports
  prefix_unit u_prefix_unit (
    .clk(clk),
    .reset(core_reset),
    .start(prefix_start),
    .done(prefix_done),
    .read_valid(prefix_read_valid),
    .read_bank(prefix_read_bank),
    .read_row(prefix_read_row),
    .write_valid(prefix_write_valid),
    .write_bank(prefix_write_bank),
    .write_row(prefix_write_row),
    .write_data(prefix_write_data),
    .return_valid(return_valid),
    .return_data(return_data)
  );

  copy_unit u_copy_unit (
    .clk(clk),
    .reset(core_reset),
    .start(copy_start),
    .copy_done(copy_done),
    .clear_done(clear_done),
    .operation_valid(copy_valid),
    .operation_bank(copy_bank),
    .operation_row(copy_row),
    .return_valid(return_valid),
    .return_data(return_data),
    .write_valid(write_valid),
    .write_all(write_all),
    .write_pair(write_pair),
    .write_row(write_row),
    .write_even(write_even),
    .write_odd(write_odd)
  );

  // the prefix and copy phases never overlap
  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      operation_valid[partition] = prefix_read_valid[partition] || prefix_write_valid[partition] || copy_valid;
      operation_write[partition] = prefix_write_valid[partition];
      operation_clear[partition] = copy_valid;
      if (prefix_read_valid[partition]) begin
        operation_bank[partition] = prefix_read_bank;
        operation_row[partition] = prefix_read_row;
      end else if (prefix_write_valid[partition]) begin
        operation_bank[partition] = prefix_write_bank;
        operation_row[partition] = prefix_write_row;
      end else begin
        operation_bank[partition] = copy_bank;
        operation_row[partition] = copy_row;
      end
      operation_data[partition] = prefix_write_data;
    end
  end

  // registered stages between the north strip and each partition
  partition_channel u_channel0 (
    .clk(clk),
    .reset(core_reset),
    .dispatch_valid(dispatch_valid[0]),
    .dispatch_data(dispatch_data[0]),
    .dispatch_credit(dispatch_credit[0]),
    .pixel_valid(pixel_valid[0]),
    .pixel_data(pixel_data[0]),
    .pixel_credit(pixel_credit[0]),
    .operation_valid(operation_valid[0]),
    .operation_write(operation_write[0]),
    .operation_clear(operation_clear[0]),
    .operation_bank(operation_bank[0]),
    .operation_row(operation_row[0]),
    .operation_data(operation_data[0]),
    .table_valid(table_valid[0]),
    .table_write(table_write[0]),
    .table_clear(table_clear[0]),
    .table_bank(table_bank[0]),
    .table_row(table_row[0]),
    .table_data(table_data[0]),
    .table_read_valid(table_read_valid[0]),
    .table_read_data(table_read_data[0]),
    .return_valid(return_valid[0]),
    .return_data(return_data[0]),
    .status_idle(status_idle[0]),
    .partition_idle(partition_idle[0])
  );

  partition_channel u_channel1 (
    .clk(clk),
    .reset(core_reset),
    .dispatch_valid(dispatch_valid[1]),
    .dispatch_data(dispatch_data[1]),
    .dispatch_credit(dispatch_credit[1]),
    .pixel_valid(pixel_valid[1]),
    .pixel_data(pixel_data[1]),
    .pixel_credit(pixel_credit[1]),
    .operation_valid(operation_valid[1]),
    .operation_write(operation_write[1]),
    .operation_clear(operation_clear[1]),
    .operation_bank(operation_bank[1]),
    .operation_row(operation_row[1]),
    .operation_data(operation_data[1]),
    .table_valid(table_valid[1]),
    .table_write(table_write[1]),
    .table_clear(table_clear[1]),
    .table_bank(table_bank[1]),
    .table_row(table_row[1]),
    .table_data(table_data[1]),
    .table_read_valid(table_read_valid[1]),
    .table_read_data(table_read_data[1]),
    .return_valid(return_valid[1]),
    .return_data(return_data[1]),
    .status_idle(status_idle[1]),
    .partition_idle(partition_idle[1])
  );

  partition_channel u_channel2 (
    .clk(clk),
    .reset(core_reset),
    .dispatch_valid(dispatch_valid[2]),
    .dispatch_data(dispatch_data[2]),
    .dispatch_credit(dispatch_credit[2]),
    .pixel_valid(pixel_valid[2]),
    .pixel_data(pixel_data[2]),
    .pixel_credit(pixel_credit[2]),
    .operation_valid(operation_valid[2]),
    .operation_write(operation_write[2]),
    .operation_clear(operation_clear[2]),
    .operation_bank(operation_bank[2]),
    .operation_row(operation_row[2]),
    .operation_data(operation_data[2]),
    .table_valid(table_valid[2]),
    .table_write(table_write[2]),
    .table_clear(table_clear[2]),
    .table_bank(table_bank[2]),
    .table_row(table_row[2]),
    .table_data(table_data[2]),
    .table_read_valid(table_read_valid[2]),
    .table_read_data(table_read_data[2]),
    .return_valid(return_valid[2]),
    .return_data(return_data[2]),
    .status_idle(status_idle[2]),
    .partition_idle(partition_idle[2])
  );

  partition_channel u_channel3 (
    .clk(clk),
    .reset(core_reset),
    .dispatch_valid(dispatch_valid[3]),
    .dispatch_data(dispatch_data[3]),
    .dispatch_credit(dispatch_credit[3]),
    .pixel_valid(pixel_valid[3]),
    .pixel_data(pixel_data[3]),
    .pixel_credit(pixel_credit[3]),
    .operation_valid(operation_valid[3]),
    .operation_write(operation_write[3]),
    .operation_clear(operation_clear[3]),
    .operation_bank(operation_bank[3]),
    .operation_row(operation_row[3]),
    .operation_data(operation_data[3]),
    .table_valid(table_valid[3]),
    .table_write(table_write[3]),
    .table_clear(table_clear[3]),
    .table_bank(table_bank[3]),
    .table_row(table_row[3]),
    .table_data(table_data[3]),
    .table_read_valid(table_read_valid[3]),
    .table_read_data(table_read_data[3]),
    .return_valid(return_valid[3]),
    .return_data(return_data[3]),
    .status_idle(status_idle[3]),
    .partition_idle(partition_idle[3])
  );

  // partitions
  sort_partition u_partition0 (
    .clk(clk),
    .reset(partition_reset),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .cfg_valid(cfg_valid),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .pixel_valid(pixel_valid[0]),
    .pixel_data(pixel_data[0]),
    .pixel_credit(pixel_credit[0]),
    .egress_valid(egress_valid[0]),
    .egress_data(egress_data[0]),
    .egress_credit(egress_credit[0]),
    .ingress_valid(ingress_valid[0]),
    .ingress_data(ingress_data[0]),
    .ingress_credit(ingress_credit[0]),
    .scatter_valid(partition_scatter_valid[0]),
    .scatter_data(partition_scatter_data[0]),
    .scatter_credit(partition_scatter_credit[0]),
    .table_valid(table_valid[0]),
    .table_write(table_write[0]),
    .table_clear(table_clear[0]),
    .table_bank(table_bank[0]),
    .table_row(table_row[0]),
    .table_data(table_data[0]),
    .table_read_valid(table_read_valid[0]),
    .table_read_data(table_read_data[0]),
    .status_idle(status_idle[0])
  );

  sort_partition u_partition1 (
    .clk(clk),
    .reset(partition_reset),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .cfg_valid(cfg_valid),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .pixel_valid(pixel_valid[1]),
    .pixel_data(pixel_data[1]),
    .pixel_credit(pixel_credit[1]),
    .egress_valid(egress_valid[1]),
    .egress_data(egress_data[1]),
    .egress_credit(egress_credit[1]),
    .ingress_valid(ingress_valid[1]),
    .ingress_data(ingress_data[1]),
    .ingress_credit(ingress_credit[1]),
    .scatter_valid(partition_scatter_valid[1]),
    .scatter_data(partition_scatter_data[1]),
    .scatter_credit(partition_scatter_credit[1]),
    .table_valid(table_valid[1]),
    .table_write(table_write[1]),
    .table_clear(table_clear[1]),
    .table_bank(table_bank[1]),
    .table_row(table_row[1]),
    .table_data(table_data[1]),
    .table_read_valid(table_read_valid[1]),
    .table_read_data(table_read_data[1]),
    .status_idle(status_idle[1])
  );

  sort_partition u_partition2 (
    .clk(clk),
    .reset(partition_reset),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .cfg_valid(cfg_valid),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .pixel_valid(pixel_valid[2]),
    .pixel_data(pixel_data[2]),
    .pixel_credit(pixel_credit[2]),
    .egress_valid(egress_valid[2]),
    .egress_data(egress_data[2]),
    .egress_credit(egress_credit[2]),
    .ingress_valid(ingress_valid[2]),
    .ingress_data(ingress_data[2]),
    .ingress_credit(ingress_credit[2]),
    .scatter_valid(partition_scatter_valid[2]),
    .scatter_data(partition_scatter_data[2]),
    .scatter_credit(partition_scatter_credit[2]),
    .table_valid(table_valid[2]),
    .table_write(table_write[2]),
    .table_clear(table_clear[2]),
    .table_bank(table_bank[2]),
    .table_row(table_row[2]),
    .table_data(table_data[2]),
    .table_read_valid(table_read_valid[2]),
    .table_read_data(table_read_data[2]),
    .status_idle(status_idle[2])
  );

  sort_partition u_partition3 (
    .clk(clk),
    .reset(partition_reset),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .cfg_valid(cfg_valid),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .pixel_valid(pixel_valid[3]),
    .pixel_data(pixel_data[3]),
    .pixel_credit(pixel_credit[3]),
    .egress_valid(egress_valid[3]),
    .egress_data(egress_data[3]),
    .egress_credit(egress_credit[3]),
    .ingress_valid(ingress_valid[3]),
    .ingress_data(ingress_data[3]),
    .ingress_credit(ingress_credit[3]),
    .scatter_valid(partition_scatter_valid[3]),
    .scatter_data(partition_scatter_data[3]),
    .scatter_credit(partition_scatter_credit[3]),
    .table_valid(table_valid[3]),
    .table_write(table_write[3]),
    .table_clear(table_clear[3]),
    .table_bank(table_bank[3]),
    .table_row(table_row[3]),
    .table_data(table_data[3]),
    .table_read_valid(table_read_valid[3]),
    .table_read_data(table_read_data[3]),
    .status_idle(status_idle[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[39:32] = '0;

  crossbar u_crossbar (
    .egress_valid(egress_valid),
    .egress_data(egress_data),
    .egress_credit(egress_credit),
    .ingress_valid(ingress_valid),
    .ingress_data(ingress_data),
    .ingress_credit(ingress_credit)
  );

  // scatter paths to the east edge
  assign scatter_ready = {scatter3_ready, scatter2_ready, scatter1_ready, scatter0_ready};

  scatter_pipeline u_scatter0 (
    .clk(clk),
    .reset(core_reset),
    .partition_valid(partition_scatter_valid[0]),
    .partition_data(partition_scatter_data[0]),
    .partition_credit(partition_scatter_credit[0]),
    .scatter_valid(scatter_valid[0]),
    .scatter_data(scatter_data[0]),
    .scatter_ready(scatter_ready[0]),
    .empty(scatter_path_empty[0])
  );

  scatter_pipeline u_scatter1 (
    .clk(clk),
    .reset(core_reset),
    .partition_valid(partition_scatter_valid[1]),
    .partition_data(partition_scatter_data[1]),
    .partition_credit(partition_scatter_credit[1]),
    .scatter_valid(scatter_valid[1]),
    .scatter_data(scatter_data[1]),
    .scatter_ready(scatter_ready[1]),
    .empty(scatter_path_empty[1])
  );

  scatter_pipeline u_scatter2 (
    .clk(clk),
    .reset(core_reset),
    .partition_valid(partition_scatter_valid[2]),
    .partition_data(partition_scatter_data[2]),
    .partition_credit(partition_scatter_credit[2]),
    .scatter_valid(scatter_valid[2]),
    .scatter_data(scatter_data[2]),
    .scatter_ready(scatter_ready[2]),
    .empty(scatter_path_empty[2])
  );

  scatter_pipeline u_scatter3 (
    .clk(clk),
    .reset(core_reset),
    .partition_valid(partition_scatter_valid[3]),
    .partition_data(partition_scatter_data[3]),
    .partition_credit(partition_scatter_credit[3]),
    .scatter_valid(scatter_valid[3]),
    .scatter_data(scatter_data[3]),
    .scatter_ready(scatter_ready[3]),
    .empty(scatter_path_empty[3])
  );

  assign scatter_empty = &scatter_path_empty;

  // interval table and its read port
  interval_table #(
    .WIDE_RAM(WIDE_INTERVAL_RAM)
  ) u_interval_table (
    .clk(clk),
    .reset(core_reset),
    .read_valid(read_valid),
    .read_address(read_address),
    .write_valid(write_valid),
    .write_all(write_all),
    .write_pair(write_pair),
    .write_row(write_row),
    .write_even(write_even),
    .write_odd(write_odd),
    .read_data(table_read_words)
  );

  interval_read_port u_interval_read_port (
    .clk(clk),
    .reset(core_reset),
    .interval_valid(interval_valid),
    .interval_ready(interval_ready),
    .interval_address(interval_address),
    .interval_data_valid(data_valid),
    .interval_data(interval_data),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(table_read_words)
  );

  // port gates
  assign frame_busy = busy || frame_port_reset;
  assign frame_done = done && !frame_port_reset;
  assign interval_ready = ready && !interval_port_reset;
  assign interval_data_valid = data_valid && !interval_port_reset;
  assign scatter0_valid = scatter_valid[0] && !scatter_port_reset;
  assign scatter1_valid = scatter_valid[1] && !scatter_port_reset;
  assign scatter2_valid = scatter_valid[2] && !scatter_port_reset;
  assign scatter3_valid = scatter_valid[3] && !scatter_port_reset;
  assign scatter0_data = scatter_data[0];
  assign scatter1_data = scatter_data[1];
  assign scatter2_data = scatter_data[2];
  assign scatter3_data = scatter_data[3];

endmodule
