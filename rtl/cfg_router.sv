// Configuration access to the clusters over cfg_* with a four-phase handshake per cluster.
module cfg_router (
  input  logic             clk,
  input  logic             rst_n,

  // ACCESS
  input  logic             start,
  input  logic [1:0]       cluster,
  input  logic             we,
  input  logic [11:0]      addr,
  input  logic [31:0]      wdata,
  output logic             done,
  output logic [31:0]      rdata,

  // CLUSTER PORTS
  output logic [3:0]       cfg_req,
  output logic             cfg_we,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    REQUEST
  } state_t;

  state_t           state_q;
  logic [1:0]       target_q;
  logic [3:0]       req_q;
  logic             we_q;
  logic [11:0]      addr_q;
  logic [31:0]      wdata_q;
  logic [3:0]       ack_q;
  logic [3:0][31:0] port_rdata_q;
  logic [31:0]      rdata_q;
  logic             done_q;

  // RETURN PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    port_rdata_q <= cfg_rdata;
  end

  // HANDSHAKE
  // A request rises only after the target's acknowledge of the previous one has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      target_q <= '0;
      req_q    <= '0;
      done_q   <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            target_q <= cluster;
            state_q  <= ARM;
          end
        end
        ARM: begin
          if (!ack_q[target_q]) begin
            req_q[target_q] <= 1'b1;
            state_q         <= REQUEST;
          end
        end
        default: begin
          if (ack_q[target_q]) begin
            req_q[target_q] <= 1'b0;
            done_q          <= 1'b1;
            state_q         <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      we_q    <= we;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == REQUEST && ack_q[target_q]) begin
      rdata_q <= port_rdata_q[target_q];
    end
  end

  assign done      = done_q;
  assign rdata     = rdata_q;
  assign cfg_req   = req_q;
  assign cfg_we    = we_q;
  assign cfg_addr  = addr_q;
  assign cfg_wdata = wdata_q;

endmodule
