// Access control, read hold and operand register of one local SRAM.
module cluster_sram_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        scan_en,
  input  logic        pipe_read,
  input  logic        pipe_write,
  input  logic [7:0]  pipe_address,
  input  logic [31:0] pipe_wdata,
  input  logic        cfg_access,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic        sram_clk,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,
  output logic [31:0] operand_q
);

  // MACRO ACCESS
  // The clock gate opens only for an access, so the macro output stays put between them.
  logic pipe_access;

  assign pipe_access = advance && (pipe_read || pipe_write);

  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (pipe_access || cfg_access),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  assign sram_ce    = pipe_access || cfg_access;
  assign sram_we    = cfg_access ? cfg_write : pipe_write;
  assign sram_addr  = cfg_access ? cfg_address : pipe_address;
  assign sram_wdata = cfg_access ? cfg_wdata : pipe_wdata;

  // READ HOLD
  // A read whose capture edge is frozen is copied into the hold register on the first
  // frozen edge, because a configuration access during the pause clocks the macro again.
  logic        pending_q;
  logic        held_q;
  logic        hold_clk;
  logic [31:0] hold_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      held_q    <= 1'b0;
    end else if (advance) begin
      pending_q <= pipe_read && !pipe_write;
      held_q    <= 1'b0;
    end else if (pending_q) begin
      held_q <= 1'b1;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!advance && pending_q && !held_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= sram_rdata;
  end

  // OPERAND REGISTER
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance && pending_q),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_q <= held_q ? hold_q : sram_rdata;
  end

endmodule
