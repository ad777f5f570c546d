// Shift bench that flushes a distinct random pattern through every scan chain of a stitched netlist.
`timescale 1ns / 1ps

module check_scan_shift;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 96;

  // DESIGN
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

`ifdef LEVEL_jinghu_dsp
  jinghu_dsp dut (
    .clk(clk),
    .rst_n(1'b0),
    .reg_clk(clk),
    .reg_rst_n(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .s_in_valid(1'b0),
    .s_in_data(32'd0),
    .s_in_ready(),
    .s_out_valid(),
    .s_out_data(),
    .s_out_ready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  dsp_cluster dut (
    .clk(clk),
    .rst_n(1'b0),
    .op_in(97'd0),
    .stall(1'b0),
    .link_in(33'd0),
    .link_out(),
    .shm_rd_req(),
    .shm_rd_addr(),
    .shm_wr_req(),
    .shm_wr_addr(),
    .shm_wr_data(),
    .shm_rd_data(32'd0),
    .shm_rd_valid(1'b0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(),
    .cfg_ack(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // SHIFT
  // Bit t of a chain's pattern enters before rising edge t. After edge t the chain's last stage holds the
  // bit that entered L edges earlier, inverted once a scan flop, so the output before edge t + 1 is
  // compared with pattern bit t - L + 1.
  int longest;
  int edges;
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] observed [$];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    edges = longest + PATTERN_BITS + 8;
    for (int t = 0; t < edges; t++) begin
      @(negedge clk);
      observed.push_back(scan_out);
      scan_in = CHAINS'($urandom);
      for (int word = 32; word < CHAINS; word += 32)
        scan_in[word +: 32] = $urandom;
      applied.push_back(scan_in);
    end
    @(negedge clk);
    observed.push_back(scan_out);
    report();
    $finish;
  end

  // DELAY SEARCH
  // The delay of a chain is the one at which every known output bit equals the input of that many edges
  // before, over at least PATTERN_BITS bits.
  function automatic bit delay_fits(int chain, int length, bit inverted);
    int compared = 0;
    for (int t = length; t < edges; t++) begin
      logic bit_out = observed[t + 1][chain];
      logic bit_in = applied[t - length + 1][chain] ^ inverted;
      if (bit_out !== bit_in)
        return 0;
      compared++;
    end
    return compared >= PATTERN_BITS;
  endfunction

  task automatic report();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = -1;
      bit measured_inverted;
      for (int length = 1; length <= edges - PATTERN_BITS && measured < 0; length++)
        for (int inverted = 0; inverted < 2 && measured < 0; inverted++)
          if (delay_fits(chain, length, inverted)) begin
            measured = length;
            measured_inverted = inverted;
          end
      if (CHAIN_LENGTH[chain] > 0 && measured == CHAIN_LENGTH[chain] && measured_inverted == CHAIN_INVERTS[chain])
        $display("chain %0d: %0d stages, %s, as traced: pass", chain, measured,
                 measured_inverted ? "inverting" : "not inverting");
      else begin
        failures++;
        if (measured < 0)
          $display("chain %0d: the pattern never arrives at scan_out[%0d] (traced %0d stages): FAIL", chain, chain,
                   CHAIN_LENGTH[chain]);
        else
          $display("chain %0d: %0d stages, %s, traced %0d stages, %s: FAIL", chain, measured,
                   measured_inverted ? "inverting" : "not inverting", CHAIN_LENGTH[chain],
                   CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
      end
    end
    $display("SCAN SHIFT %s: %0d of %0d chains, %0d edges at %0.1f ns", failures == 0 ? "PASS" : "FAIL",
             CHAINS - failures, CHAINS, edges, SHIFT_PERIOD);
  endtask

endmodule
