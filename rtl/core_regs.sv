// Core control and status registers and the dispatcher of register-port accesses.
module core_regs (
  input  logic         clk,
  input  logic         rst_n,

  // ACCESS FROM THE BRIDGE
  input  logic         access_start,
  input  logic         access_we,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  // SEQUENCER
  input  logic         seq_idle,
  input  logic         seq_running,
  input  logic         seq_done,
  input  logic         seq_frozen,
  output logic         run_start,
  output logic         seq_we,
  input  logic [15:0]  seq_rdata,

  // VARIANTS AND SHARED-MEMORY REGISTERS
  output logic         variant_we,
  input  logic [31:0]  variant_rdata,
  output logic         shm_reg_we,
  input  logic [31:0]  shm_reg_rdata,

  // STALL
  input  logic         stall,
  input  logic         bank_quiet,
  output logic         pause,

  // INSTRUCTION MEMORY
  output logic         imem_req,
  output logic         imem_we,
  output logic [127:0] imem_wdata,
  input  logic [127:0] imem_rdata,

  // SHARED MEMORY
  output logic         host_req,
  input  logic         host_ack,
  input  logic [31:0]  host_rdata,

  // CLUSTER CONFIGURATION
  output logic         cfg_start,
  input  logic         cfg_done,
  input  logic [31:0]  cfg_rdata,

  output logic [3:0]   status
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    IMEM_WAIT,
    IMEM_READ,
    SHM,
    CFG,
    FINISH
  } state_t;

  state_t      state_q;
  logic [31:0] result_q;
  logic [31:0] shm_reg_rdata_q;
  logic [95:0] stage_q;
  logic        pause_q;
  logic        error_q;
  logic        stopped_q;
  logic        done_q;
  logic        running_q;
  logic [3:0]  status_now;
  logic [3:0]  status_q;      // source of the register port's status synchronizers
  logic        start_q;
  logic        seq_we_q;
  logic        variant_we_q;
  logic        shm_reg_we_q;
  logic        imem_req_q;
  logic        imem_we_q;
  logic        host_req_q;
  logic        cfg_start_q;

  logic [11:0] cfg_addr;
  logic        is_ctrl;
  logic        is_status;
  logic        is_seq;
  logic        is_seq_rw;
  logic        is_shm_reg;
  logic        is_shm_reg_rw;
  logic        is_variant;
  logic        is_imem;
  logic        is_shm;
  logic        is_cluster;
  logic        is_cfg_array;
  logic        is_cfg_reg;
  logic        protected_write;
  logic        protected_read;
  logic        blocked;
  logic [31:0] imem_word;

  // ADDRESS DECODE
  assign cfg_addr = access_addr[11:0];

  assign is_ctrl       = access_addr == 16'h0010;
  assign is_status     = access_addr == 16'h0011;
  assign is_seq_rw     = access_addr == 16'h0012
                      || (access_addr[15:4] == 12'h001 && access_addr[3:2] != 2'd0 && access_addr[1:0] != 2'd3);
  assign is_seq        = is_seq_rw || access_addr == 16'h0013;
  assign is_shm_reg_rw = access_addr[15:4] == 12'h002 && access_addr[2:0] <= 3'd4;
  assign is_shm_reg    = is_shm_reg_rw || access_addr == 16'h0030 || access_addr == 16'h0031;
  assign is_variant    = access_addr[15:6] == 10'h004 && access_addr[3:2] != 2'd0;
  assign is_imem       = access_addr[15:10] == 6'h04;
  assign is_shm        = access_addr[15:11] == 5'h04;
  assign is_cluster    = access_addr[15:14] == 2'd1;
  assign is_cfg_array  = is_cluster && cfg_addr < 12'h240;
  assign is_cfg_reg    = is_cluster
                      && ((cfg_addr[11:4] == 8'h24 && cfg_addr[3] == 1'b0 && cfg_addr[1:0] != 2'd3)
                       || ((cfg_addr[11:4] == 8'h25 || cfg_addr[11:4] == 8'h26) && cfg_addr[2:0] <= 3'd4));

  assign protected_write = is_seq_rw || is_shm_reg_rw || is_variant || is_imem || is_shm || is_cfg_array
                        || is_cfg_reg;
  assign protected_read  = is_imem || is_shm || is_cfg_array;
  assign blocked         = !stopped_q && (access_we ? protected_write : protected_read);

  always_comb begin
    case (access_addr[1:0])
      2'd0:    imem_word = imem_rdata[31:0];
      2'd1:    imem_word = imem_rdata[63:32];
      2'd2:    imem_word = imem_rdata[95:64];
      default: imem_word = imem_rdata[127:96];
    endcase
  end

  // STOPPED, DONE AND RUNNING
  // Only a CTRL write can end a stop, and transfers are served one at a time, so the registered value is safe.
  // done and running are registered beside stopped, from the same sequencer state, so that every STATUS value
  // is that of one edge: done never reads 1 with stopped 0, and running and stopped never both read 1 but in a
  // reported pause.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_q <= 1'b1;
      done_q    <= 1'b0;
      running_q <= 1'b0;
    end else begin
      stopped_q <= seq_idle || seq_done || (seq_running && pause_q && stall && seq_frozen && bank_quiet);
      done_q    <= seq_done;
      running_q <= seq_running;
    end
  end

  always_ff @(posedge clk) begin
    shm_reg_rdata_q <= shm_reg_rdata;
  end

  // STATUS FOR THE REGISTER PORT
  // The register port synchronizes these bits, so each must come straight from a flop: a decode of the
  // sequencer state could glitch while it is sampled.
  assign status_now = {error_q, done_q, stopped_q, running_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 4'b0010;
    end else begin
      status_q <= status_now;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      result_q     <= '0;
      stage_q      <= '0;
      pause_q      <= 1'b0;
      error_q      <= 1'b0;
      start_q      <= 1'b0;
      seq_we_q     <= 1'b0;
      variant_we_q <= 1'b0;
      shm_reg_we_q <= 1'b0;
      imem_req_q   <= 1'b0;
      imem_we_q    <= 1'b0;
      host_req_q   <= 1'b0;
      cfg_start_q  <= 1'b0;
    end else begin
      start_q      <= 1'b0;
      seq_we_q     <= 1'b0;
      variant_we_q <= 1'b0;
      shm_reg_we_q <= 1'b0;
      imem_req_q   <= 1'b0;
      cfg_start_q  <= 1'b0;
      case (state_q)
        IDLE: begin
          if (access_start) begin
            state_q <= DECODE;
          end
        end

        DECODE: begin
          result_q <= '0;
          state_q  <= FINISH;
          if (blocked) begin
            error_q <= 1'b1;
          end else if (is_ctrl) begin
            if (access_we) begin
              pause_q <= access_wdata[1];
              start_q <= access_wdata[0] && (seq_idle || seq_done);
              if (access_wdata[2]) begin
                error_q <= 1'b0;
              end
            end
          end else if (is_status) begin
            result_q <= access_we ? '0 : {28'd0, status_now};
          end else if (is_seq) begin
            seq_we_q <= access_we && is_seq_rw;
            result_q <= access_we ? '0 : {16'd0, seq_rdata};
          end else if (is_shm_reg) begin
            shm_reg_we_q <= access_we && is_shm_reg_rw;
            result_q     <= access_we ? '0 : shm_reg_rdata_q;
          end else if (is_variant) begin
            variant_we_q <= access_we;
            result_q     <= access_we ? '0 : variant_rdata;
          end else if (is_imem) begin
            if (access_we && access_addr[1:0] != 2'd3) begin
              case (access_addr[1:0])
                2'd0:    stage_q[31:0]  <= access_wdata;
                2'd1:    stage_q[63:32] <= access_wdata;
                default: stage_q[95:64] <= access_wdata;
              endcase
            end else begin
              imem_req_q <= 1'b1;
              imem_we_q  <= access_we;
              if (!access_we) begin
                state_q <= IMEM_WAIT;
              end
            end
          end else if (is_shm) begin
            host_req_q <= 1'b1;
            state_q    <= SHM;
          end else if (is_cfg_array || is_cfg_reg) begin
            cfg_start_q <= 1'b1;
            state_q     <= CFG;
          end
        end

        // The macro captures the address on the edge that ends IMEM_WAIT and drives the word after it.
        IMEM_WAIT: begin
          state_q <= IMEM_READ;
        end

        IMEM_READ: begin
          result_q <= imem_word;
          state_q  <= FINISH;
        end

        SHM: begin
          if (host_ack) begin
            host_req_q <= 1'b0;
            result_q   <= access_we ? '0 : host_rdata;
            state_q    <= FINISH;
          end
        end

        CFG: begin
          if (cfg_done) begin
            result_q <= access_we ? '0 : cfg_rdata;
            state_q  <= FINISH;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // OUTPUTS
  assign access_done  = state_q == FINISH;
  assign access_rdata = result_q;
  assign run_start    = start_q;
  assign pause        = pause_q;
  assign seq_we       = seq_we_q;
  assign variant_we   = variant_we_q;
  assign shm_reg_we   = shm_reg_we_q;
  assign imem_req     = imem_req_q;
  assign imem_we      = imem_we_q;
  assign imem_wdata   = {access_wdata, stage_q};
  assign host_req     = host_req_q;
  assign cfg_start    = cfg_start_q;
  assign status       = status_q;

endmodule
