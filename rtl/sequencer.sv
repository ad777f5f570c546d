// Loop sequencer: fetch address, three hardware loops, instruction fetch register and end-of-program drain.
module sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,             // stall register
  input  logic         start,             // accepted start, only while idle or done

  // REGISTER BUS
  input  logic         reg_we,
  input  logic [4:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic [15:0]  reg_rdata,

  // HOST ACCESS TO THE INSTRUCTION MEMORY
  input  logic         host_req,
  input  logic         host_we,
  input  logic [7:0]   host_addr,

  // INSTRUCTION MEMORY PINS
  output logic         imem_clk_en,
  output logic         imem_ce,
  output logic         imem_we,
  output logic [7:0]   imem_addr,
  input  logic [101:0] imem_rdata,

  // FETCHED WORD AND STATE
  output logic [100:0] fetch_word,        // op, variant, wi, ro
  output logic         frozen,            // local stall copy
  output logic         idle,
  output logic         running,
  output logic         done
);

  // Slots from the fetch register to done: three stages to the op port, then 16 slots, less the edge that loads.
  localparam logic [4:0] DRAIN_SLOTS = 5'd18;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t       state_q;
  logic         frozen_q;
  logic [4:0]   drain_q;

  logic [7:0]   pc_start_q;
  logic [7:0]   loop_start_q [3];
  logic [7:0]   loop_end_q [3];
  logic [15:0]  loop_count_q [3];
  logic [15:0]  remaining_q [3];
  logic [15:0]  remaining_d [3];
  logic [2:0]   last_q;                   // REMAINING is zero
  logic [2:0]   last_d;
  logic [2:0]   at_end;

  logic [7:0]   fetch_addr_q;
  logic [7:0]   read_addr_q;
  logic [7:0]   pc_q;
  logic [7:0]   next_addr;
  logic         loop_taken;

  logic         read_pending_q;
  logic         hold_valid_q;
  logic [101:0] hold_q;
  logic [101:0] fetched;
  logic [100:0] fetch_q;

  logic         advance;
  logic         read_now;
  logic         take;

  // LOCAL STALL COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen_q <= 1'b0;
    end else begin
      frozen_q <= stall;
    end
  end

  assign advance  = !frozen_q;
  assign read_now = (state_q == RUN) && advance;

  // NEXT FETCH ADDRESS
  // The zero test of each REMAINING is kept in last_q, so the loop decision waits only for the end compare.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      at_end[k] = loop_count_q[k] != 16'd0 && fetch_addr_q == loop_end_q[k];
    end
  end

  always_comb begin
    next_addr   = fetch_addr_q + 8'd1;
    remaining_d = remaining_q;
    last_d      = last_q;
    loop_taken  = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (!loop_taken && at_end[k]) begin
        if (!last_q[k]) begin
          remaining_d[k] = remaining_q[k] - 16'd1;
          last_d[k]      = remaining_q[k] == 16'd1;
          next_addr      = loop_start_q[k];
          loop_taken     = 1'b1;
        end else begin
          remaining_d[k] = loop_count_q[k] - 16'd1;
          last_d[k]      = loop_count_q[k] == 16'd1;
        end
      end
    end
  end

  // SEQUENCER STATE AND LOOP COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      drain_q      <= '0;
      fetch_addr_q <= '0;
      last_q       <= '0;
      for (int k = 0; k < 3; k++) begin
        remaining_q[k] <= '0;
      end
    end else if (start) begin
      state_q      <= RUN;
      fetch_addr_q <= pc_start_q;
      for (int k = 0; k < 3; k++) begin
        remaining_q[k] <= loop_count_q[k] - 16'd1;
        last_q[k]      <= loop_count_q[k] == 16'd1;
      end
    end else if (advance) begin
      if (read_now) begin
        fetch_addr_q <= next_addr;
        remaining_q  <= remaining_d;
        last_q       <= last_d;
      end
      case (state_q)
        RUN: begin
          if (take && fetched[101]) begin
            state_q <= DRAIN;
            drain_q <= DRAIN_SLOTS;
          end
        end
        DRAIN: begin
          if (drain_q == 5'd0) begin
            state_q <= DONE;
          end else begin
            drain_q <= drain_q - 5'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // READ DATA HOLD
  // A freeze right after a fetch keeps the read word here, because a host access while paused clocks the macro.
  assign take    = read_pending_q && (state_q == RUN);
  assign fetched = hold_valid_q ? hold_q : imem_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      hold_valid_q   <= 1'b0;
    end else if (advance) begin
      read_pending_q <= read_now;
      hold_valid_q   <= 1'b0;
    end else if (read_pending_q) begin
      hold_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && read_pending_q && !hold_valid_q) begin
      hold_q <= imem_rdata;
    end
  end

  // FETCH REGISTER
  // Words fetched after the halt instruction are dropped here, so the pipeline carries no-operations.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q <= '0;
      pc_q    <= '0;
    end else if (advance) begin
      fetch_q <= take ? fetched[100:0] : '0;
      if (take) begin
        pc_q <= read_addr_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_addr_q <= fetch_addr_q;
    end
  end

  // INSTRUCTION MEMORY PINS
  // The gate opens for a fetch, a host access and throughout reset.
  assign imem_ce     = read_now || host_req;
  assign imem_we     = host_req && host_we;
  assign imem_addr   = host_req ? host_addr : fetch_addr_q;
  assign imem_clk_en = imem_ce || !rst_n;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_start_q <= '0;
      for (int k = 0; k < 3; k++) begin
        loop_start_q[k] <= '0;
        loop_end_q[k]   <= '0;
        loop_count_q[k] <= '0;
      end
    end else if (reg_we) begin
      if (reg_addr == 5'h12) begin
        pc_start_q <= reg_wdata[7:0];
      end
      for (int k = 0; k < 3; k++) begin
        if (reg_addr == 5'h14 + 5'(4 * k)) begin
          loop_start_q[k] <= reg_wdata[7:0];
        end
        if (reg_addr == 5'h15 + 5'(4 * k)) begin
          loop_end_q[k] <= reg_wdata[7:0];
        end
        if (reg_addr == 5'h16 + 5'(4 * k)) begin
          loop_count_q[k] <= reg_wdata;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= '0;
    if (reg_addr == 5'h12) begin
      reg_rdata <= {8'd0, pc_start_q};
    end
    if (reg_addr == 5'h13) begin
      reg_rdata <= {8'd0, pc_q};
    end
    for (int k = 0; k < 3; k++) begin
      if (reg_addr == 5'h14 + 5'(4 * k)) begin
        reg_rdata <= {8'd0, loop_start_q[k]};
      end
      if (reg_addr == 5'h15 + 5'(4 * k)) begin
        reg_rdata <= {8'd0, loop_end_q[k]};
      end
      if (reg_addr == 5'h16 + 5'(4 * k)) begin
        reg_rdata <= loop_count_q[k];
      end
    end
  end

  // OUTPUTS
  assign fetch_word = fetch_q;
  assign frozen     = frozen_q;
  assign idle       = state_q == IDLE;
  assign running    = (state_q == RUN) || (state_q == DRAIN);
  assign done       = state_q == DONE;

endmodule
