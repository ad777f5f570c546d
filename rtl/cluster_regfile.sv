// 32-entry by 32-bit register file with one read and one write port.
module cluster_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  write_entry,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_entry,
  output logic [31:0] read_data
);

  logic [31:0][31:0] words;

  // ENTRIES
  // Each entry has its own clock gate opened by its write, in place of a hold mux per flop.
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && (write_entry == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_data;
    end

    assign words[entry] = word_q;
  end

  // READ PORT
  assign read_data = words[read_entry];

endmodule
