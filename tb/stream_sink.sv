module stream_sink (
  input  logic        clk,
  input  logic        restart,
  input  logic        core_rst_n,
  input  logic        quiet,
  input  logic [1:0]  mode,
  input  logic [6:0]  ready_percent,
  input  logic [15:0] hold_cycles,
  input  logic [15:0] period_cycles,
  input  logic [31:0] seed,
  input  logic [31:0] expected_count,
  input  logic [31:0] expected_word,
  output logic [31:0] received,
  output logic [31:0] mismatches,
  output logic [31:0] violations,
  output logic [31:0] longest_streak,
  output logic        s_out_ready,
  input  logic        s_out_valid,
  input  logic [31:0] s_out_data
);

  localparam logic [1:0] ALWAYS_READY = 2'd0;
  localparam logic [1:0] RANDOM_READY = 2'd1;
  localparam logic [1:0] HELD_LOW     = 2'd2;
  localparam logic [1:0] BURSTS       = 2'd3;

  logic [31:0] random_state;
  logic [15:0] phase;
  logic [31:0] streak;
  logic        last_valid;
  logic        last_ready;
  logic [31:0] last_data;
  logic        last_rst_n;
  logic        handshake;
  logic        draw;

  function automatic logic [31:0] next_random(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  assign handshake = s_out_valid && s_out_ready;
  assign draw      = (random_state % 100) < ready_percent;

  initial begin
    received       = 0;
    mismatches     = 0;
    violations     = 0;
    longest_streak = 0;
    streak         = 0;
    phase          = 0;
    s_out_ready    = 1'b0;
    last_valid     = 1'b0;
    last_ready     = 1'b0;
    last_data      = '0;
    last_rst_n     = 1'b0;
    random_state   = 32'h1;
  end

  // READY PATTERN
  always @(posedge clk) begin
    if (restart) begin
      random_state <= seed | 32'h1;
      phase        <= 0;
    end else begin
      random_state <= next_random(random_state);
      phase        <= (phase + 1 >= period_cycles) ? 16'd0 : phase + 1;
    end
    case (mode)
      ALWAYS_READY: s_out_ready <= 1'b1;
      RANDOM_READY: s_out_ready <= draw;
      HELD_LOW:     s_out_ready <= 1'b0;
      default:      s_out_ready <= (phase >= hold_cycles) && draw;
    endcase
  end

  // CHECK WORDS
  always @(posedge clk) begin
    if (restart) begin
      received       <= 0;
      mismatches     <= 0;
      violations     <= 0;
      longest_streak <= 0;
      streak         <= 0;
    end else begin
      if (handshake) begin
        received <= received + 1;
        streak   <= streak + 1;
        if (streak + 1 > longest_streak) begin
          longest_streak <= streak + 1;
        end
        if (received >= expected_count) begin
          mismatches <= mismatches + 1;
          if (mismatches < 8 && !quiet) begin
            $display("ERROR %0t s_out word %0d 0x%08h beyond the %0d expected", $realtime, received, s_out_data,
                     expected_count);
          end
        end else if (s_out_data !== expected_word) begin
          mismatches <= mismatches + 1;
          if (mismatches < 8 && !quiet) begin
            $display("ERROR %0t s_out word %0d is 0x%08h, expected 0x%08h", $realtime, received, s_out_data,
                     expected_word);
          end
        end
      end else begin
        streak <= 0;
      end

      // A held word must stay on the port until it is taken.
      if (last_rst_n && core_rst_n && last_valid && !last_ready) begin
        if (!s_out_valid || s_out_data !== last_data) begin
          violations <= violations + 1;
          if (violations < 8 && !quiet) begin
            $display("ERROR %0t s_out word %0d withdrawn or changed while s_out_ready was low", $realtime, received);
          end
        end
      end
    end
    last_valid <= s_out_valid;
    last_ready <= s_out_ready;
    last_data  <= s_out_data;
    last_rst_n <= core_rst_n;
  end

endmodule
