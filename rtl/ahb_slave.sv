module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic        ahb_hprot_privileged,
  input  logic [2:0]  ahb_hsize,
  input  logic [23:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // handshake, bus side
  output logic        request,
  output logic [7:0]  request_index,
  output logic        request_write,
  output logic [23:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        core_reset
);

  localparam logic [31:0] BLOCK_VERSION = 32'h0002_0000;

  logic       transfer;
  logic [7:0] index;
  logic       word_access;
  logic       local_register;
  logic       status_register;
  logic       camera_register;
  logic       depth_register;
  logic       read_only;
  logic       legal;
  logic       acknowledge_seen;
  logic       core_in_reset;
  logic       core_reset_before;
  logic       handshake_idle;
  logic       waiting;
  logic       error_first;
  logic [7:0] pending_index;
  logic       pending_write;

  // address phase decode over a 4 KB window
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign index = ahb_haddr[9:2];
  assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0) && (ahb_haddr[11:10] == 2'd0);
  assign local_register = (index == 8'h00) || (index == 8'h01);
  assign status_register = (index >= 8'h04) && (index <= 8'h0e);
  assign camera_register = (index[7:4] >= 4'h4) && (index[7:4] <= 4'h9) && (index[3:0] <= 4'hb);
  assign depth_register = (index >= 8'hc0) && (index <= 8'hef);
  assign read_only = local_register || (index == 8'h0a) || (index >= 8'h0c && index <= 8'h0e);
  assign legal = word_access && (local_register || status_register || camera_register || depth_register) && !(ahb_hwrite && (read_only || !ahb_hprot_privileged));

  // crossings from the core
  bit_synchronizer #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_synchronizer (
    .clk(hclk),
    .reset(!hresetn),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // The core's reset state is followed through hresetn, because a copy
  // cleared to "in reset" would refuse the first access after hresetn rises.
  bit_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_synchronizer (
    .clk(hclk),
    .reset(1'b0),
    .d(core_reset),
    .q(core_in_reset)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_before <= 1'b1;
    end else begin
      core_reset_before <= core_in_reset;
    end
  end

  assign handshake_idle = !request && !acknowledge_seen;

  // transfer sequence
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      waiting <= 1'b0;
      error_first <= 1'b0;
      request <= 1'b0;
    end else if (error_first) begin
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (waiting) begin
      if (!request) begin
        if (handshake_idle && core_in_reset) begin
          waiting <= 1'b0;
          error_first <= 1'b1;
          ahb_hresp <= 1'b1;
        end else if (handshake_idle) begin
          request <= 1'b1;
        end
      end else if (acknowledge_seen) begin
        request <= 1'b0;
        waiting <= 1'b0;
        if (core_reset_before || error) begin
          error_first <= 1'b1;
          ahb_hresp <= 1'b1;
        end else begin
          ahb_hreadyout <= 1'b1;
          ahb_hrdata <= read_data;
        end
      end else if (core_in_reset) begin
        request <= 1'b0;
        waiting <= 1'b0;
        error_first <= 1'b1;
        ahb_hresp <= 1'b1;
      end
    end else if (transfer) begin
      if (!legal) begin
        error_first <= 1'b1;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (local_register) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
        ahb_hrdata <= (index == 8'h00) ? BLOCK_VERSION : {31'd0, core_in_reset};
      end else begin
        waiting <= 1'b1;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b0;
      end
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer && !waiting && !error_first) begin
      pending_index <= index;
      pending_write <= ahb_hwrite;
    end
  end

  // captured when the request starts and held until the handshake is idle again
  always_ff @(posedge hclk) begin
    if (waiting && !request && handshake_idle && !core_in_reset) begin
      request_index <= pending_index;
      request_write <= pending_write;
      request_data <= ahb_hwdata;
    end
  end

  stable_request: assert property (@(posedge hclk) disable iff (!hresetn) request && $past(request) |-> $stable(request_index) && $stable(request_data) && $stable(request_write));
  new_request_after_idle: assert property (@(posedge hclk) disable iff (!hresetn) $rose(request) |-> !$past(acknowledge_seen));

endmodule
