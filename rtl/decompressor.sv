// Spine end of the instruction channel, per-cluster variants and the broadcast station.
module decompressor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall,            // stall register

  input  logic [100:0]     fetch_word,       // op, variant, wi, ro

  // REGISTER BUS
  input  logic             reg_we,
  input  logic [5:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  // BROADCAST
  output logic [3:0][96:0] op,
  output logic             op_wi,            // aligned with the clusters' D stage
  output logic             op_ro
);

  logic             frozen_q;
  logic             advance;

  logic [100:0]     word_q;
  logic [96:0]      variant_q [4][3];
  logic [3:0][96:0] op_q;
  logic [1:0]       stream_q;
  logic [1:0]       stream_d_q;

  logic [96:0]      pick [4];
  logic [1:0]       entry;

  // LOCAL STALL COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen_q <= 1'b0;
    end else begin
      frozen_q <= stall;
    end
  end

  assign advance = !frozen_q;

  // CHANNEL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= '0;
    end else if (advance) begin
      word_q <= fetch_word;
    end
  end

  // DECOMPRESSION
  // Entry 0 of every cluster is zero, so only entries 1 to 3 are stored.
  assign entry = word_q[98:97];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (entry)
        2'd1: pick[k] = variant_q[k][0];
        2'd2: pick[k] = variant_q[k][1];
        2'd3: pick[k] = variant_q[k][2];
        default: pick[k] = '0;
      endcase
    end
  end

  // BROADCAST STATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q       <= '0;
      stream_q   <= '0;
      stream_d_q <= '0;
    end else if (advance) begin
      for (int k = 0; k < 4; k++) begin
        op_q[k] <= word_q[96:0] ^ pick[k];
      end
      stream_q   <= word_q[100:99];
      stream_d_q <= stream_q;
    end
  end

  assign op    = op_q;
  assign op_wi = stream_d_q[0];
  assign op_ro = stream_d_q[1];

  // VARIANT REGISTERS
  // Address bits 5:4 select the cluster, 3:2 the entry and 1:0 the word; word 3 holds bit 96.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        for (int v = 0; v < 3; v++) begin
          variant_q[k][v] <= '0;
        end
      end
    end else if (reg_we) begin
      for (int k = 0; k < 4; k++) begin
        for (int v = 0; v < 3; v++) begin
          if (reg_addr[5:2] == {2'(k), 2'(v + 1)}) begin
            case (reg_addr[1:0])
              2'd0: variant_q[k][v][31:0] <= reg_wdata;
              2'd1: variant_q[k][v][63:32] <= reg_wdata;
              2'd2: variant_q[k][v][95:64] <= reg_wdata;
              default: variant_q[k][v][96] <= reg_wdata[0];
            endcase
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= '0;
    for (int k = 0; k < 4; k++) begin
      for (int v = 0; v < 3; v++) begin
        if (reg_addr[5:2] == {2'(k), 2'(v + 1)}) begin
          case (reg_addr[1:0])
            2'd0: reg_rdata <= variant_q[k][v][31:0];
            2'd1: reg_rdata <= variant_q[k][v][63:32];
            2'd2: reg_rdata <= variant_q[k][v][95:64];
            default: reg_rdata <= {31'd0, variant_q[k][v][96]};
          endcase
        end
      end
    end
  end

endmodule
