// Stall register, owed frozen edges and the stall counters.
module stall_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  central_owed,   // extra edges of the slot in the central station
  input  logic [3:0]  bankside_owed,  // extra edges of the slot in the bank-side station
  input  logic [1:0]  wi_pending,     // WI operations whose word has not left the input FIFO
  input  logic [4:0]  in_count,
  input  logic [2:0]  ro_in_flight,   // RO reads not yet pushed into the output FIFO
  input  logic [4:0]  out_free,
  input  logic        pause_req,
  input  logic        running,
  input  logic        run_start,

  output logic        stall_q,
  output logic        frozen_q,       // local copy: the coming edge is frozen
  output logic [31:0] stall_count,
  output logic [31:0] conflict_count
);

  logic [3:0] owed_q;
  logic [3:0] slot_owed;
  logic [3:0] owed_next;
  logic       conflict;
  logic       input_short;
  logic       output_short;
  logic       stall_next;

  // CONFLICT CAUSE
  // While stall_q is low the coming edge advances, so the slot then in the bank-side station
  // reaches its bank on the edge after, and its frozen edges must start right behind it.
  assign slot_owed = frozen_q ? bankside_owed : central_owed;

  always_comb begin
    if (stall_q) begin
      conflict  = owed_q != 4'd0;
      owed_next = conflict ? owed_q - 4'd1 : 4'd0;
    end else begin
      conflict  = slot_owed != 4'd0;
      owed_next = conflict ? slot_owed - 4'd1 : 4'd0;
    end
  end

  // STREAM CAUSES
  assign input_short  = in_count < {3'd0, wi_pending};
  assign output_short = out_free < {2'd0, ro_in_flight};

  assign stall_next = conflict | input_short | output_short | pause_req;

  // STALL REGISTER AND LOCAL COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q  <= 1'b0;
      frozen_q <= 1'b0;
      owed_q   <= 4'd0;
    end else begin
      stall_q  <= stall_next;
      frozen_q <= stall_q;
      owed_q   <= owed_next;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      stall_count    <= 32'd0;
      conflict_count <= 32'd0;
    end else begin
      if (frozen_q && running && stall_count != 32'hffff_ffff) begin
        stall_count <= stall_count + 32'd1;
      end
      if (!frozen_q && conflict_count <= 32'hffff_ffff - {28'd0, bankside_owed}) begin
        conflict_count <= conflict_count + {28'd0, bankside_owed};
      end else if (!frozen_q) begin
        conflict_count <= 32'hffff_ffff;
      end
    end
  end

endmodule
