// Core side of the register-port crossing: request synchronizer, field capture and acknowledge.
module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,             // core and clusters out of reset

  // CROSSING FROM THE REGISTER PORT
  input  logic        xfer_req,          // reg_clk domain, level
  input  logic        xfer_we,           // stable while xfer_req is high
  input  logic [15:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,          // level
  output logic [31:0] xfer_rdata,        // stable while xfer_ack is high

  // ACCESS TO THE CORE REGISTERS
  output logic        access_start,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        req_sync;
  logic        busy_q;
  logic        dropped_q;
  logic        start_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // ACCESS CONTROL
  // A request that falls while its access is under way was cut by a register-port reset. The access still
  // finishes, so that the clusters' and the banks' handshakes close, but it is not acknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n || !ready) begin
      busy_q    <= 1'b0;
      dropped_q <= 1'b0;
      start_q   <= 1'b0;
    end else begin
      start_q <= 1'b0;
      if (!busy_q) begin
        if (req_sync && !ack_q) begin
          busy_q    <= 1'b1;
          dropped_q <= 1'b0;
          start_q   <= 1'b1;
        end
      end else begin
        if (!req_sync) begin
          dropped_q <= 1'b1;
        end
        if (access_done) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // ACKNOWLEDGE
  // The acknowledge and the read data are not reset. An acknowledge raised before a core reset stays up until
  // the request falls, so the register port sees it once; clearing it could let the port take a late copy of
  // it as the acknowledge of its next transfer.
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack_q <= 1'b0;
    end else if (busy_q && access_done && !dropped_q) begin
      ack_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && access_done) begin
      rdata_q <= access_rdata;
    end
  end

  // FIELD CAPTURE
  // The fields have been stable for the two synchronizer edges when the request is seen.
  always_ff @(posedge clk) begin
    if (!busy_q && req_sync && !ack_q) begin
      we_q    <= xfer_we;
      addr_q  <= xfer_addr;
      wdata_q <= xfer_wdata;
    end
  end

  assign xfer_ack     = ack_q;
  assign xfer_rdata   = rdata_q;
  assign access_start = start_q;
  assign access_we    = we_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

endmodule
