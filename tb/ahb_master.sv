`timescale 1ns/1ps
`default_nettype none

module ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  output int          error_count
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  // ahb_hprot: data access, privileged
  localparam logic [3:0] DATA_PRIVILEGED = 4'b0011;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [2:0]  burst;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [7:0]  reset_at;
    logic [3:0]  protection;
  } request_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [15:0] waits;
    logic [31:0] rdata;
    logic [63:0] finish_ps;
  } result_t;

  request_t request_queue[$];
  result_t  result_queue[$];
  real      release_not_before[$];

  request_t address_request;
  request_t data_request;
  bit       address_active;
  bit       data_active;
  int       data_waits;
  logic     data_sel;
  bit       error_first;
  bit       armed;
  int       reset_edges;
  real      previous_edge_time;
  int       reset_left;
  int       reset_request;
  int       reset_countdown;
  int       reset_length;
  real      edge_time;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    data_sel = 1'b0;
    address_active = 0;
    data_active = 0;
    data_waits = 0;
    error_first = 0;
    armed = 0;
    reset_edges = 0;
    edge_time = 0.0;
    previous_edge_time = 0.0;
    reset_left = 8;
    reset_request = 0;
    reset_countdown = -1;
    reset_length = 4;
    error_count = 0;
  end

  assign hready = data_sel ? hreadyout : 1'b1;

  function automatic void fail(input string message);
    $display("%0t ERROR ahb: %s", $realtime, message);
    error_count++;
  endfunction

  function automatic void finish(input int status, input int waits, input logic [31:0] rdata);
    result_t result;
    result.status = status[1:0];
    result.waits = waits[15:0];
    result.rdata = rdata;
    result.finish_ps = $rtoi($realtime * 1000.0);
    result_queue.push_back(result);
  endfunction

  // bus driver and protocol checks, all on the values sampled at this edge
  always @(posedge hclk) begin
    previous_edge_time = edge_time;
    edge_time = $realtime;

    if (!hresetn)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 2)
      armed = 1;

    if (armed && $isunknown({hreadyout, hresp}))
      fail("hreadyout or hresp unknown");

    if (!hresetn) begin
      if (reset_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout low or ERROR while hresetn is low");
      if (data_active)
        finish(ABORT, data_waits, 32'h0);
      if (address_active)
        finish(ABORT, 0, 32'h0);
      data_active = 0;
      address_active = 0;
      error_first = 0;
      data_sel <= 1'b0;
    end else begin
      if (data_sel) begin
        if (error_first) begin
          if (hresp !== 1'b1 || hreadyout !== 1'b1)
            fail("ERROR response not two cycles long");
        end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
          fail("one-cycle ERROR response");
        end
        error_first = (hresp === 1'b1 && hreadyout === 1'b0);
        if (data_active && !data_request.trans[1] && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail("IDLE or BUSY transfer without a zero wait OKAY");
        if (!data_active && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail("idle cycle without a zero wait OKAY");
      end
      if (data_active) begin
        if (hready) begin
          if (data_sel && !data_request.write && hresp === 1'b0 && data_request.trans[1] && $isunknown(hrdata))
            fail("read data unknown");
          finish((data_sel && hresp === 1'b1) ? ERROR : OKAY, data_waits, data_sel ? hrdata : 32'h0);
          data_active = 0;
        end else begin
          data_waits++;
        end
      end
      if (hready) begin
        data_sel <= hsel;
        if (address_active) begin
          data_request = address_request;
          data_active = 1;
          data_waits = 0;
          address_active = 0;
          hwdata <= address_request.wdata;
        end
      end
    end

    // hresetn sequencing
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
    end
    if (reset_countdown == 0) begin
      reset_left = reset_length;
      reset_countdown = -1;
    end else if (reset_countdown > 0) begin
      reset_countdown--;
    end

    // next address phase
    if (reset_left == 0 && !address_active && request_queue.size() > 0
        && release_not_before[0] < edge_time + (edge_time - previous_edge_time)) begin
      address_request = request_queue.pop_front();
      void'(release_not_before.pop_front());
      address_active = 1;
      hsel <= address_request.sel;
      haddr <= address_request.address;
      htrans <= address_request.trans;
      hwrite <= address_request.write;
      hsize <= address_request.size;
      hburst <= address_request.burst;
      hprot <= address_request.protection;
      if (address_request.reset_at == 8'd1)
        reset_left = reset_length;
      else if (address_request.reset_at > 8'd1)
        reset_countdown = int'(address_request.reset_at) - 2;
    end else if (!address_active) begin
      hsel <= 1'b1;
      htrans <= IDLE;
      hwrite <= 1'b0;
    end

    if (reset_left > 0) begin
      hresetn <= 1'b0;
      reset_left--;
    end else begin
      hresetn <= 1'b1;
    end
  end

  // a request waits in the queue until the master can drive it; not_before
  // holds it back so that its address phase is sampled after that time
  task automatic issue(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                       input logic [2:0] burst, input logic [31:0] address, input logic [31:0] wdata,
                       input int reset_at, input real not_before, input logic [3:0] protection = DATA_PRIVILEGED);
    request_t request;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.burst = burst;
    request.address = address;
    request.wdata = wdata;
    request.reset_at = reset_at[7:0];
    request.protection = protection;
    request_queue.push_back(request);
    release_not_before.push_back(not_before);
  endtask

  task automatic collect(output int status, output int waits, output logic [31:0] rdata, output real finish_ns);
    result_t result;
    while (result_queue.size() == 0)
      @(posedge hclk);
    result = result_queue.pop_front();
    status = int'(result.status);
    waits = int'(result.waits);
    rdata = result.rdata;
    finish_ns = real'(result.finish_ps) / 1000.0;
  endtask

  task automatic transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, output int status, output int waits, output logic [31:0] rdata,
                          input logic [3:0] protection = DATA_PRIVILEGED);
    real finish_ns;
    @(negedge hclk);
    issue(1'b1, NONSEQ, write, size, 3'd0, address, wdata, 0, 0.0, protection);
    collect(status, waits, rdata, finish_ns);
  endtask

  task automatic reset_pulse(input int cycles);
    @(negedge hclk);
    reset_request = cycles;
    wait (hresetn == 1'b0);
    wait (hresetn == 1'b1);
  endtask

  function automatic bit idle();
    return request_queue.size() == 0 && !address_active && !data_active && result_queue.size() == 0;
  endfunction

endmodule

`default_nettype wire
