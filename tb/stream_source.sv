module stream_source (
  input  logic        clk,
  input  logic        restart,
  input  logic        enable,
  input  logic [6:0]  gap_percent,
  input  logic [31:0] seed,
  input  logic [31:0] word_count,
  input  logic [31:0] word,
  output logic [31:0] fetch_index,
  output logic [31:0] taken,
  output logic        s_in_valid,
  output logic [31:0] s_in_data,
  input  logic        s_in_ready
);

  logic [31:0] random_state;
  logic        handshake;

  function automatic logic [31:0] next_random(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  assign handshake   = s_in_valid && s_in_ready;
  assign fetch_index = taken + {31'd0, handshake};

  initial begin
    taken        = 0;
    s_in_valid   = 1'b0;
    s_in_data    = '0;
    random_state = 32'h1;
  end

  // OFFER WORDS
  // A word stays offered until taken; a gap is only drawn while nothing is offered.
  always @(posedge clk) begin
    if (restart) begin
      taken        <= 0;
      s_in_valid   <= 1'b0;
      s_in_data    <= '0;
      random_state <= seed | 32'h1;
    end else begin
      random_state <= next_random(random_state);
      if (handshake) begin
        taken <= taken + 1;
      end
      if (s_in_valid && !handshake) begin
        s_in_valid <= 1'b1;
      end else if (enable && fetch_index < word_count && (random_state % 100) >= gap_percent) begin
        s_in_valid <= 1'b1;
        s_in_data  <= word;
      end else begin
        s_in_valid <= 1'b0;
      end
    end
  end

endmodule
