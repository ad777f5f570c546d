// Register port in the reg_clk domain: pin registers, local registers and the request side of the core crossing.
module reg_port (
  input  logic        clk,               // reg_clk
  input  logic        rst_n,             // synchronized reg_rst_n
  input  logic        port_rst_n,        // synchronized reg_rst_n, falls an edge before rst_n

  // PINS
  input  logic        req,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // CROSSING TO THE CORE
  output logic        xfer_req,
  output logic        xfer_we,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,          // clk domain
  input  logic [31:0] xfer_rdata,        // clk domain, stable while xfer_ack is high
  input  logic        core_ready,        // clk domain
  input  logic [3:0]  core_status        // clk domain, STATUS bits 3:0
);

  localparam logic [31:0] ID_VALUE = 32'h4A48_0001;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACK,
    GAP
  } state_t;

  state_t      state_q;
  logic        req_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [31:0] scratch_q;

  logic        xfer_req_q;
  logic        xfer_we_q;
  logic [15:0] xfer_addr_q;
  logic [31:0] xfer_wdata_q;

  logic        ack_sync;
  logic        ready_sync;
  logic [3:0]  status_sync;
  logic        local_target;
  logic [31:0] local_rdata;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= req;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // SYNCHRONIZERS
  // These are not cleared by the port reset: right after it, ack_sync must still show an acknowledge that the
  // core raised for a transfer cut by the reset, so that a new request waits until the core has dropped it.
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  sync_2ff u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_status_sync
    sync_2ff u_status_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (core_status[i]),
      .q     (status_sync[i])
    );
  end

  // LOCAL REGISTERS
  assign local_target = addr_q[15:4] == 12'd0;

  always_comb begin
    case (addr_q[3:0])
      4'h0: local_rdata = ID_VALUE;
      4'h1: local_rdata = {27'd0, status_sync, !ready_sync};
      4'h2: local_rdata = scratch_q;
      default: local_rdata = '0;
    endcase
  end

  // TRANSFER STATE
  // After an acknowledge the pin registers still hold the finished transfer for two cycles (ACK and GAP), so
  // the next transfer is taken only from IDLE. A core transfer starts only while ack_sync is low, which closes
  // the four-phase cycle of the previous one; the core keeps its acknowledge through its own reset, so a core
  // transfer waits in WAIT until the core is out of reset and then finishes once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      ack_q      <= 1'b0;
      rdata_q    <= '0;
      scratch_q  <= '0;
      xfer_req_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_q && local_target) begin
            if (we_q && addr_q[3:0] == 4'h2) begin
              scratch_q <= wdata_q;
            end
            rdata_q <= we_q ? '0 : local_rdata;
            ack_q   <= 1'b1;
            state_q <= ACK;
          end else if (req_q && !ack_sync) begin
            xfer_req_q <= 1'b1;
            state_q    <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync && ready_sync) begin
            rdata_q    <= xfer_rdata;
            ack_q      <= 1'b1;
            xfer_req_q <= 1'b0;
            state_q    <= ACK;
          end
        end
        ACK: begin
          ack_q   <= 1'b0;
          state_q <= GAP;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      // The acknowledge clears one edge before the reset reaches the port, so no edge shows an acknowledge from
      // a port in reset.
      if (!port_rst_n) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Fields are loaded only where a request rises and are not reset, so they never move under a core capture.
  always_ff @(posedge clk) begin
    if (state_q == IDLE && req_q && !local_target && !ack_sync) begin
      xfer_we_q    <= we_q;
      xfer_addr_q  <= addr_q;
      xfer_wdata_q <= wdata_q;
    end
  end

  assign ack        = ack_q;
  assign rdata      = rdata_q;
  assign xfer_req   = xfer_req_q;
  assign xfer_we    = xfer_we_q;
  assign xfer_addr  = xfer_addr_q;
  assign xfer_wdata = xfer_wdata_q;

endmodule
