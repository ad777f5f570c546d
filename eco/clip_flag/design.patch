--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -23,7 +23,7 @@
   input  logic [3:0]  core_status        // clk domain, STATUS bits 3:0
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4A48_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4A48_0003;  // low byte is the revision
 
   typedef enum logic [1:0] {
     IDLE,
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -115,7 +115,8 @@
   assign is_cfg_array  = is_cluster && cfg_addr < 12'h240;
   assign is_cfg_reg    = is_cluster
                       && ((cfg_addr[11:4] == 8'h24 && cfg_addr[3] == 1'b0 && cfg_addr[1:0] != 2'd3)
-                       || ((cfg_addr[11:4] == 8'h25 || cfg_addr[11:4] == 8'h26) && cfg_addr[2:0] <= 3'd4));
+                       || ((cfg_addr[11:4] == 8'h25 || cfg_addr[11:4] == 8'h26) && cfg_addr[2:0] <= 3'd4)
+                       || cfg_addr == 12'h270);
 
   assign protected_write = is_seq_rw || is_shm_reg_rw || is_variant || is_imem || is_shm || is_cfg_array
                         || is_cfg_reg;
--- a/rtl/cluster_alu.sv
+++ b/rtl/cluster_alu.sv
@@ -3,7 +3,8 @@
   input  logic [31:0] operand_a,
   input  logic [31:0] operand_b,
   input  logic [15:0] function_sel,  // one-hot operation code
-  output logic [31:0] result
+  output logic [31:0] result,
+  output logic        clamp          // adds or subs result clamped
 );
 
   localparam int PASS  = 0;
@@ -87,6 +88,8 @@
                 | ({32{take_b}}     & operand_b)
                 | {31'd0, take_less & less};
 
+  assign clamp = take_limit;
+
   function automatic logic [31:0] sat16(input logic [31:0] value);
     logic in_range;
     in_range = (value[31:15] == '0) | (value[31:15] == '1);
--- a/rtl/cluster_cfg.sv
+++ b/rtl/cluster_cfg.sv
@@ -26,7 +26,8 @@
   input  logic [7:0]  agu_hist_readback,
   input  logic [7:0]  agu_coef_readback,
   input  logic [10:0] agu_shm_rd_readback,
-  input  logic [10:0] agu_shm_wr_readback
+  input  logic [10:0] agu_shm_wr_readback,
+  input  logic        clipped               // an ALU clamped on the last edge
 );
 
   // PORT REGISTERS
@@ -79,6 +80,7 @@
   logic in_agu_coef;
   logic in_agu_shm_rd;
   logic in_agu_shm_wr;
+  logic in_clip;
 
   assign in_hist       = addr_q[11:8] == 4'h0;
   assign in_coef       = addr_q[11:8] == 4'h1;
@@ -90,6 +92,7 @@
   assign in_agu_coef   = addr_q[11:3] == 9'h04B;
   assign in_agu_shm_rd = addr_q[11:3] == 9'h04C;
   assign in_agu_shm_wr = addr_q[11:3] == 9'h04D;
+  assign in_clip       = addr_q == 12'h270;
 
   assign hist_access  = start && in_hist;
   assign coef_access  = start && in_coef;
@@ -101,6 +104,21 @@
                          start && we_q && in_agu_coef,
                          start && we_q && in_agu_hist};
 
+  // CLIP FLAG
+  // The read that returns the flag clears it, but a clip on the same edge sets it again, so that no clip
+  // between two reads is lost.
+  logic clip_read;
+  logic clip_flag_q;
+
+  assign clip_read = finish_q && !we_q && in_clip;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      clip_flag_q <= 1'b0;
+    else
+      clip_flag_q <= clipped || (clip_flag_q && !clip_read);
+  end
+
   // READ DATA
   logic [31:0] read_value;
 
@@ -126,6 +144,8 @@
       read_value = {21'd0, agu_shm_rd_readback};
     if (in_agu_shm_wr)
       read_value = {21'd0, agu_shm_wr_readback};
+    if (in_clip)
+      read_value = {31'd0, clip_flag_q};
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/dsp_cluster.sv
+++ b/rtl/dsp_cluster.sv
@@ -156,6 +156,7 @@
   logic [7:0]  agu_coef_readback;
   logic [10:0] agu_shm_rd_readback;
   logic [10:0] agu_shm_wr_readback;
+  logic        clipped;
 
   cluster_cfg u_cfg (
     .clk                 (clk),
@@ -184,7 +185,8 @@
     .agu_hist_readback   (agu_hist_readback),
     .agu_coef_readback   (agu_coef_readback),
     .agu_shm_rd_readback (agu_shm_rd_readback),
-    .agu_shm_wr_readback (agu_shm_wr_readback)
+    .agu_shm_wr_readback (agu_shm_wr_readback),
+    .clipped             (clipped)
   );
 
   // D STAGE: REGISTER-FILE WINDOWS
@@ -495,27 +497,31 @@
   logic [31:0] alu2_q;  // source A2
   logic [31:0] mul_q;   // source M
   logic [2:0][31:0] alu_result;
+  logic [2:0]       alu_clamp;
   logic [2:0]       alu_clk;
 
   cluster_alu u_alu0 (
     .operand_a    (pick6(alu_a_sel_e[0], rf_q[0], alu0_q, alu1_q, mul_q, link_q, shm_q)),
     .operand_b    (pick6(alu_b_sel_e[0], rf_q[1], alu0_q, alu2_q, mul_q, coef_q, hist_q)),
     .function_sel (alu_function_e[0]),
-    .result       (alu_result[0])
+    .result       (alu_result[0]),
+    .clamp        (alu_clamp[0])
   );
 
   cluster_alu u_alu1 (
     .operand_a    (pick6(alu_a_sel_e[1], rf_q[0], alu1_q, alu2_q, mul_q, link_q, hist_q)),
     .operand_b    (pick6(alu_b_sel_e[1], rf_q[1], alu1_q, alu0_q, mul_q, shm_q, coef_q)),
     .function_sel (alu_function_e[1]),
-    .result       (alu_result[1])
+    .result       (alu_result[1]),
+    .clamp        (alu_clamp[1])
   );
 
   cluster_alu u_alu2 (
     .operand_a    (pick6(alu_a_sel_e[2], rf_q[0], alu2_q, alu0_q, mul_q, link_q, coef_q)),
     .operand_b    (pick6(alu_b_sel_e[2], rf_q[1], alu2_q, alu1_q, mul_q, shm_q, hist_q)),
     .function_sel (alu_function_e[2]),
-    .result       (alu_result[2])
+    .result       (alu_result[2]),
+    .clamp        (alu_clamp[2])
   );
 
   for (genvar n = 0; n < 3; n++) begin : g_alu_gate
@@ -539,6 +545,18 @@
     alu2_q <= alu_result[2];
   end
 
+  // E STAGE: CLIP REGISTERS
+  // A clamp counts only on an edge where its ALU's clock gate is open. The registers stay on the free-running
+  // clk, because a frozen edge must clear them and the configuration port reads their OR on every edge.
+  logic [2:0] clip_q;
+
+  always_ff @(posedge clk) begin
+    for (int n = 0; n < 3; n++)
+      clip_q[n] <= alu_clamp[n] && advance && alu_en_e[n];
+  end
+
+  assign clipped = |clip_q;
+
   // E STAGE: MULTIPLIER
   cluster_mul u_mul (
     .clk       (clk),
--- a/tb/jinghu_dsp_tb.sv
+++ b/tb/jinghu_dsp_tb.sv
@@ -6,7 +6,7 @@
   localparam int MAX_READBACK = 1024;
   localparam int FRAME_WORDS  = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h4A48_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4A48_0003;  // revision 3
 
   localparam logic [15:0] ADDR_ID             = 16'h0000;
   localparam logic [15:0] ADDR_PORT_STATUS    = 16'h0001;
@@ -24,6 +24,7 @@
   localparam logic [15:0] ADDR_IMEM           = 16'h1000;
   localparam logic [15:0] ADDR_SHM            = 16'h2000;
   localparam logic [15:0] ADDR_CLUSTER        = 16'h4000;
+  localparam logic [15:0] CFG_CLIP            = 16'h0270;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_PAUSE = 32'h2;
@@ -1003,6 +1004,7 @@
     logic [31:0] data;
     logic [15:0] base;
     bit          acked;
+    logic [31:0] neighbours [3];
 
     // Register-port domain
     reg_expect(ADDR_ID, ID_VALUE, "ID");
@@ -1205,8 +1207,19 @@
       check_unmapped(cluster_addr(k, 16'h255));
       check_unmapped(cluster_addr(k, 16'h25F));
       check_unmapped(cluster_addr(k, 16'h26D));
-      check_unmapped(cluster_addr(k, 16'h270));
+      check_unmapped(cluster_addr(k, 16'h271));
       check_unmapped(cluster_addr(k, 16'hFFF));
+
+      // 0x270 is CLIP in revision 3, so 0x271 above is the first unmapped word. A write of CLIP must also leave
+      // the registers whose decode lies one address bit away.
+      reg_read(cluster_addr(k, 16'h230), neighbours[0]);
+      reg_read(cluster_addr(k, 16'h250), neighbours[1]);
+      reg_read(cluster_addr(k, 16'h260), neighbours[2]);
+      reg_write(cluster_addr(k, CFG_CLIP), 32'hFFFF_FFFF);
+      reg_expect(cluster_addr(k, CFG_CLIP), 32'h0, "CLIP after reset and a write");
+      reg_expect(cluster_addr(k, 16'h230), neighbours[0], "rf1 entry after a write of CLIP");
+      reg_expect(cluster_addr(k, 16'h250), neighbours[1], "pattern BASE after a write of CLIP");
+      reg_expect(cluster_addr(k, 16'h260), neighbours[2], "pattern BASE after a write of CLIP");
     end
     expect_error_bit(1'b0, "after accesses while idle");
   endtask
@@ -1353,10 +1366,283 @@
     reg_expect(ADDR_IMEM + 16'(4 * 240), staging, "IMEM staging after a rejected staging write");
   endtask
 
+  // CLIP FLAG
+  // The program runs in steps that each end on a WI while the input stream is held empty, so that the tile
+  // stalls there and the bench reads the flags before it offers the next word. WI operations stand at least
+  // three slots apart, so one word releases one stall.
+  localparam int CLIP_TRIALS = 36;
+  localparam int CLIP_OFFER  = 2;   // clk edges into the read at which the first trials offer their word
+
+  localparam logic [3:0] ALU_ADD   = 4'd1;
+  localparam logic [3:0] ALU_SUB   = 4'd2;
+  localparam logic [3:0] ALU_ADDS  = 4'd12;
+  localparam logic [3:0] ALU_SUBS  = 4'd13;
+  localparam logic [3:0] ALU_SAT16 = 4'd14;
+  localparam logic [3:0] ALU_PACK  = 4'd15;
+
+  logic [127:0] clip_program [$];
+  logic [3:0]   clip_steps [$];
+  logic [95:0]  imem_staged;
+
+  // Operands {rf0, rf1} of entries 0 to 3, turned by one entry in each cluster. Pairs 0 and 1 clamp under adds
+  // (high, low), pairs 2 and 3 under subs (high, low), and each gives a plain result under the other.
+  function automatic logic [63:0] clamp_pair(input int pair);
+    case (pair)
+      0:       return {32'h7FFF_FFFF, 32'h0000_0001};
+      1:       return {32'h8000_0000, 32'hFFFF_FFFF};
+      2:       return {32'h7FFF_FFFF, 32'hFFFF_FFFF};
+      default: return {32'h8000_0000, 32'h0000_0001};
+    endcase
+  endfunction
+
+  // Entries 4 and 5: adds and subs that reach a limit exactly, or stay inside it
+  function automatic logic [63:0] limit_pair(input int pair);
+    case (pair)
+      0:       return {32'h7FFF_FFFE, 32'h0000_0001};
+      1:       return {32'h8000_0001, 32'hFFFF_FFFF};
+      2:       return {32'h7FFF_FFFE, 32'hFFFF_FFFF};
+      default: return {32'h8000_0001, 32'h0000_0001};
+    endcase
+  endfunction
+
+  function automatic logic [96:0] rf_operands(input int entry);
+    logic [96:0] op;
+    op        = '0;
+    op[50:46] = 5'(entry);
+    op[67:63] = 5'(entry);
+    return op;
+  endfunction
+
+  // ALU n on operands RF0 and RF1
+  function automatic logic [96:0] alu_slot(input logic [96:0] op, input int unit, input logic [3:0] code,
+                                           input bit enable);
+    op[11 * unit +: 4] = code;
+    op[11 * unit + 10] = enable;
+    return op;
+  endfunction
+
+  function automatic logic [127:0] instruction_word(input logic [96:0] op, input bit wi, input bit halt);
+    return {26'd0, halt, 1'b0, wi, 2'd0, op};
+  endfunction
+
+  task automatic add_clip_step(input logic [96:0] op, input logic [3:0] flags);
+    clip_program.push_back(instruction_word('0, 1'b0, 1'b0));
+    clip_program.push_back(instruction_word(op, 1'b0, 1'b0));
+    clip_program.push_back(instruction_word('0, 1'b1, 1'b0));
+    clip_steps.push_back(flags);
+  endtask
+
+  // Words 0 to 2 go through the shared staging, so only those that change are written.
+  task automatic write_instruction(input int index, input logic [127:0] word);
+    for (int w = 0; w < 3; w++) begin
+      if (word[32 * w +: 32] !== imem_staged[32 * w +: 32]) begin
+        reg_write(ADDR_IMEM + 16'(4 * index + w), word[32 * w +: 32]);
+        imem_staged[32 * w +: 32] = word[32 * w +: 32];
+      end
+    end
+    reg_write(ADDR_IMEM + 16'(4 * index + 3), word[127:96]);
+  endtask
+
+  task automatic write_operands(input int k, input int entry, input logic [63:0] pair);
+    reg_write(cluster_addr(k, 16'h200 + 16'(entry)), pair[63:32]);
+    reg_write(cluster_addr(k, 16'h220 + 16'(entry)), pair[31:0]);
+  endtask
+
+  task automatic offer_word();
+    source_limit = source_limit + 1;
+  endtask
+
+  // The read's edge in the core follows the request by a number of clk edges that depends on where the reg_clk
+  // edge falls in the clk period. So the next request is raised on a reg_clk edge in the chosen half of it.
+  realtime clk_rise;
+
+  always @(posedge clk) begin
+    clk_rise = $realtime;
+  end
+
+  // A clk period that divides the reg_clk period fixes the phase, and then the third edge is taken as it is.
+  task automatic align_request(input bit late_half);
+    real offset;
+    int  edges;
+    edges = 0;
+    do begin
+      @(posedge reg_clk);
+      edges++;
+      offset = $realtime + 5.0 - clk_rise;
+      while (offset >= clk_period_ns) begin
+        offset -= clk_period_ns;
+      end
+    end while ((offset >= clk_period_ns / 2.0) != late_half && edges < 3);
+  endtask
+
+  task automatic test_clip();
+    logic [96:0] op;
+    logic [3:0]  flags;
+    logic [31:0] status;
+    logic [31:0] first;
+    logic [31:0] second;
+    int          loop_start;
+    int          early [2];
+    int          late [2];
+    int          k;
+
+    // Program: 28 steps, then a loop of CLIP_TRIALS stalls with every ALU clamping in the stalled WI's own slot
+    clip_program.delete();
+    clip_steps.delete();
+    for (int unit = 0; unit < 3; unit++) begin
+      for (int subtract = 0; subtract < 2; subtract++) begin
+        for (int entry = 0; entry < 4; entry++) begin
+          // The idle ALUs hold the other saturating operation, which clamps wherever the active one does not.
+          op = rf_operands(entry);
+          for (int n = 0; n < 3; n++) begin
+            op = alu_slot(op, n, ((subtract != 0) != (n != unit)) ? ALU_SUBS : ALU_ADDS, n == unit);
+          end
+          for (int c = 0; c < 4; c++) begin
+            flags[c] = (((entry + c) % 4) >= 2) == (subtract != 0);
+          end
+          add_clip_step(op, flags);
+        end
+      end
+    end
+    add_clip_step(alu_slot(alu_slot(alu_slot(rf_operands(4), 0, ALU_ADDS, 1), 1, ALU_SUBS, 1), 2, ALU_ADDS, 1),
+                  4'b0000);
+    add_clip_step(alu_slot(alu_slot(alu_slot(rf_operands(5), 0, ALU_SUBS, 1), 1, ALU_ADDS, 1), 2, ALU_SUBS, 1),
+                  4'b0000);
+    add_clip_step(alu_slot(alu_slot(alu_slot(rf_operands(0), 0, ALU_SAT16, 1), 1, ALU_PACK, 1), 2, ALU_ADD, 1),
+                  4'b0000);
+    add_clip_step(alu_slot(alu_slot(alu_slot(rf_operands(3), 0, ALU_SUB, 1), 1, ALU_SAT16, 1), 2, ALU_PACK, 1),
+                  4'b0000);
+    op = alu_slot(alu_slot(alu_slot(rf_operands(8), 0, ALU_ADDS, 1), 1, ALU_ADDS, 1), 2, ALU_ADDS, 1);
+    clip_program.push_back(instruction_word('0, 1'b0, 1'b0));
+    clip_program.push_back(instruction_word('0, 1'b0, 1'b0));
+    loop_start = clip_program.size();
+    clip_program.push_back(instruction_word(op, 1'b1, 1'b0));
+    clip_program.push_back(instruction_word('0, 1'b0, 1'b0));
+    clip_program.push_back(instruction_word('0, 1'b0, 1'b0));
+    clip_program.push_back(instruction_word('0, 1'b0, 1'b1));
+
+    // Load from a core reset, with the input stream held empty
+    case_name = "clip";
+    fresh_core();
+    loaded_case = "";
+    source_restart = 1'b1;
+    sink_restart   = 1'b1;
+    repeat (3) @(posedge clk);
+    source_restart = 1'b0;
+    sink_restart   = 1'b0;
+    source_limit   = 0;
+    for (int i = 1; i <= 64; i++) begin
+      input_mem[i] = 32'hC11F_0000 + i;
+    end
+    set_source(1'b1, 0);
+    set_sink(2'd0, 100, 0, 1);
+    imem_staged = 'x;
+    foreach (clip_program[i]) begin
+      write_instruction(i, clip_program[i]);
+    end
+    reg_write(ADDR_PC_START, 32'd0);
+    reg_write(ADDR_LOOP + 0, loop_start);
+    reg_write(ADDR_LOOP + 1, loop_start + 2);
+    reg_write(ADDR_LOOP + 2, CLIP_TRIALS);
+    reg_write(ADDR_LOOP + 6, 32'd0);
+    reg_write(ADDR_LOOP + 10, 32'd0);
+    for (int c = 0; c < 4; c++) begin
+      for (int entry = 0; entry < 4; entry++) begin
+        write_operands(c, entry, clamp_pair((entry + c) % 4));
+      end
+      write_operands(c, 4, limit_pair(c));
+      write_operands(c, 5, limit_pair((c + 1) % 4));
+      write_operands(c, 8, (c % 2) ? {32'h8000_0000, 32'h8000_0000} : {32'h7FFF_FFFF, 32'h7FFF_FFFF});
+    end
+    for (int c = 0; c < 4; c++) begin
+      reg_expect(cluster_addr(c, CFG_CLIP), 32'h0, "CLIP after a core reset");
+    end
+    start_program();
+
+    // Each step: one ALU adds or subs on every pair, the limits reached exactly, and operations that do not count
+    foreach (clip_steps[j]) begin
+      repeat (30) @(posedge clk);
+      for (int c = 0; c < 4; c++) begin
+        reg_expect(cluster_addr(c, CFG_CLIP), {31'd0, clip_steps[j][c]}, $sformatf("CLIP after step %0d", j));
+      end
+      offer_word();
+    end
+    expect_error_bit(1'b0, "CLIP reads while running");
+
+    // Each trial: the stalled WI's own slot clamps in every ALU and is frozen in E. Two reads on frozen edges see
+    // the earlier clips once. Then the word is offered one clk edge later into a read than in the trial before of
+    // the same reg_clk phase, so that a trial of each phase lands the clip on the read's own edge. Exactly one of
+    // that read and the next must see it.
+    early = '{0, 0};
+    late  = '{0, 0};
+    for (int trial = 0; trial < CLIP_TRIALS; trial++) begin
+      k = trial % 4;
+      repeat (30) @(posedge clk);
+      if (trial == 5) begin
+        reg_write(cluster_addr(k, CFG_CLIP), 32'h0);
+        expect_error_bit(1'b1, "CLIP write while running");
+        clear_error(1'b0);
+      end
+      reg_expect(cluster_addr(k, CFG_CLIP), {31'd0, trial > 0}, $sformatf("CLIP at stall %0d", trial));
+      reg_expect(cluster_addr(k, CFG_CLIP), 32'h0, $sformatf("CLIP again on frozen edges at stall %0d", trial));
+      align_request(trial % 2);
+      fork
+        begin
+          reg_read(cluster_addr(k, CFG_CLIP), first);
+        end
+        begin
+          @(posedge reg_req);
+          repeat (CLIP_OFFER + trial / 2) @(negedge clk);
+          offer_word();
+        end
+      join
+      repeat (20) @(posedge clk);
+      reg_read(cluster_addr(k, CFG_CLIP), second);
+      if (!((first === 32'h1 && second === 32'h0) || (first === 32'h0 && second === 32'h1))) begin
+        fail($sformatf("CLIP trial %0d: reads 0x%08h and 0x%08h around one clip", trial, first, second));
+      end
+      if (first === 32'h1) begin
+        early[trial % 2]++;
+      end else begin
+        late[trial % 2]++;
+      end
+    end
+    for (int half = 0; half < 2; half++) begin
+      $display("clip, reg_clk phase %0d: %0d trials with the clip before the read's edge, %0d at or after it", half,
+               early[half], late[half]);
+      if (early[half] == 0 || late[half] == 0) begin
+        fail($sformatf("the clip trials of reg_clk phase %0d never crossed the read's edge", half));
+      end
+    end
+
+    // After done the flags stay until read, writes are ignored, and a core reset clears them
+    status = '0;
+    for (int polls = 0; polls < 40 && !status[STATUS_DONE]; polls++) begin
+      read_status(status);
+    end
+    if (status[3:0] !== 4'b0110) begin
+      fail($sformatf("STATUS 0x%08h after the clip program, expected stopped and done without error", status));
+    end
+    for (int c = 1; c < 3; c++) begin
+      reg_write(cluster_addr((k + c) % 4, CFG_CLIP), 32'h0);
+      reg_expect(cluster_addr((k + c) % 4, CFG_CLIP), 32'h1, "CLIP after a write while stopped");
+      reg_expect(cluster_addr((k + c) % 4, CFG_CLIP), 32'h0, "CLIP read again");
+    end
+    expect_error_bit(1'b0, "CLIP accesses while stopped");
+    reg_write(cluster_addr((k + 3) % 4, CFG_CLIP), 32'hFFFF_FFFF);
+    fresh_core();
+    for (int c = 0; c < 4; c++) begin
+      reg_expect(cluster_addr(c, CFG_CLIP), 32'h0, "CLIP after a core reset that met a set flag");
+    end
+  endtask
+
+  // The clip flag's test ends this run, because the design description holds the twelve runs that the sign-off
+  // allows.
   task automatic test_regs();
     load_case_arg("smoke");
     test_regs_idle();
     test_regs_running();
+    test_clip();
   endtask
 
   // PAUSE AND RESUME
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,7 +71,8 @@
      - the whole register map while idle (reset values, ``VARIANT`` included, widths, read-only and unmapped
        words, ``IMEM`` staging, every shared bank, each cluster's memories, windows and patterns, all 64
        register-file entries of each cluster written before any is read back, back-to-back transfers in both
-       domains), then each protected target written and each array read while the program runs
+       domains), then each protected target written and each array read while the program runs, then the clip
+       flag of every cluster (below)
    * - ``test=pause +seed=3``
      - fir11
      - a pause cleared at once, three pauses mid-loop with reads of used words and writes of the spare words,
@@ -114,6 +115,67 @@
 Verilator build of the same file list (``--binary --timing --timescale 1ns/1ps``, top ``jinghu_dsp_tb``, plus
 the clock-gate cell model in ``tb/models/``).
 
+Clip flag
+---------
+
+Revision 3 adds ``CLIP`` at cluster configuration address 0x270 (``eco/clip_flag``). Its test runs at the end of
+``test=regs``, because the design description already holds the twelve runs that the sign-off allows. The test
+writes its own program, which runs in steps that each end on a WI while the input stream is held empty. The tile
+stalls there, and the bench reads the four flags before it offers the next word.
+
+* 24 steps in which one ALU runs ``adds`` or ``subs`` on four operand pairs, turned by one entry per cluster, so
+  that every ALU of every cluster clamps high and low under both operations and also gives a plain result. The
+  two idle ALUs hold the other saturating operation, which clamps wherever the active one does not.
+* Two steps whose ``adds`` and ``subs`` reach a limit exactly, and two of ``sat16``, ``pack``, ``add`` and
+  ``sub`` on the clamping pairs. None of them sets a flag.
+* 36 stalls with all three ALUs clamping in the stalled WI's own slot, which waits in the E stage. Two reads on
+  the frozen edges must see the earlier clips once and then 0. The word is then offered one ``clk`` edge later
+  into a read than in the trial before, separately for the two halves of the ``clk`` period in which the
+  request's ``reg_clk`` edge can fall, so that in one trial of each the clip lands on the read's own edge.
+  Exactly one of that read and the next must see each clip.
+* A write while the program runs, which must set ``STATUS.error`` and leave the flag, writes while stopped,
+  which are ignored, and a core reset that meets set flags.
+
+The ECO's patch also sets ``ID_VALUE`` to 0x4A480003. Since 0x270 is no longer unmapped, ``test=regs`` reads
+``CLIP`` there after reset and a write of all ones, which must also leave the registers whose decode lies one
+address bit away (``rf1`` entry 16 and the ``BASE`` registers of ``agu_hist`` and the ``agu_shm`` read stream),
+and checks 0x271 as the unmapped word above the map.
+
+We checked that ``test=regs`` fails on copies of the patched RTL with one change each, running it in the
+simulator in four states. The copies stayed in the build folder.
+
+.. list-table::
+   :header-rows: 1
+
+   * - change
+     - first failing check
+   * - the read's clear wins over a clip on the same edge
+     - the two trials, one of each phase, whose clip lands on the read's edge (trials 21 and 22): neither read
+       sees the clip
+   * - clip registers without ``advance``
+     - stall 0: the flag is set on the frozen edges
+   * - clip registers without the ALU's enable
+     - step 0: an idle ALU's clamp sets the flag
+   * - clip registers on the ALUs' gated clocks, without the enable term
+     - the idle read after reset, which is unknown (in two states, step 1: the last clip of an idle ALU sets
+       the flag again)
+   * - ALU1's clip register never set
+     - step 8
+   * - ``sat16`` counted as a clamp
+     - step 26
+   * - the flag not sticky
+     - step 0
+   * - the flag without its reset
+     - the idle read after reset, which is unknown (in two states, the read after the core reset that meets set
+       flags)
+   * - the clear taken on writes too
+     - the read after a write while stopped
+   * - 0x270 left out of the top's decode
+     - step 0: the top answers 0
+   * - 0x270 decoded as ``agu_hist`` or ``agu_shm`` read ``BASE``, or as ``rf1`` entry 16 (one address bit
+       dropped)
+     - the neighbour reads after the write of ``CLIP`` in the idle checks
+
 Throughput figures
 ------------------
 
--- a/model/tile.py
+++ b/model/tile.py
@@ -140,6 +140,18 @@
     return result & MASK32
 
 
+def clamped(code, a, b):
+    """Whether an adds or subs clamps its exact result: False for every other operation, None for an unwritten
+    operand."""
+    name = ALU_NAMES[code]
+    if name not in ("adds", "subs"):
+        return False
+    if a is None or b is None:
+        return None
+    exact = signed32(a) + signed32(b) if name == "adds" else signed32(a) - signed32(b)
+    return exact != sat32(exact)
+
+
 def multiply(a, b, a_hi, b_hi, shift):
     if a is None or b is None:
         return None
@@ -210,6 +222,13 @@
         self.sources = dict.fromkeys(("RF0", "RF1", "A0", "A1", "A2", "M", "H", "C", "S", "L"))
         self.lwd = None
         self.pipe = collections.deque([None] * 4, maxlen=4)
+        self.clip = 0
+
+    # An unknown clip leaves the flag unknown unless it is already set.
+    def set_clip(self, clip):
+        if clip is False or self.clip == 1:
+            return
+        self.clip = None if clip is None else 1
 
     def entry(self, file, offset, circular):
         if not circular:
@@ -299,7 +318,7 @@
 
     def reg_read(self, address):
         if address == 0x0000:
-            return 0x4A480001
+            return 0x4A480003
         if address == 0x0012:
             return self.pc_start
         if 0x0014 <= address < 0x0020 and (address - 0x0014) % 4 != 3:
@@ -337,6 +356,10 @@
         if 0x250 <= address < 0x270 and (address & 7) < 5:
             name = ("hist", "coef", "shm_rd", "shm_wr")[(address - 0x250) >> 3]
             return cluster.agu[name].registers[address & 7]
+        if address == 0x270:
+            flag = cluster.clip
+            cluster.clip = 0
+            return flag
         return 0
 
     def apply(self, writes):
@@ -475,6 +498,10 @@
                 b = select(sources, LEVEL0["alu%d_b" % n], op["alu%d_b" % n])
                 result = alu(op["alu%d_op" % n], a, b)
                 self.at(t + 1, lambda name="A%d" % n, result=result: sources.__setitem__(name, result))
+                # The clip register takes the clamp with the result, and the flag follows one edge later.
+                clip = clamped(op["alu%d_op" % n], a, b)
+                if clip is not False:
+                    self.at(t + 2, lambda clip=clip: cluster.set_clip(clip))
         if op["mul_en"]:
             a = select(sources, LEVEL0["mul_a"], op["mul_a"])
             b = select(sources, LEVEL0["mul_b"], op["mul_b"])
--- /dev/null
+++ b/model/tests/test_clip.py
@@ -0,0 +1,76 @@
+import pytest
+
+from assembler import ID, Op, cluster_address
+from slots import nop, run
+from tile import ALU_CODES, Tile, clamped
+
+CLIP = 0x270
+M = 0xFFFFFFFF
+
+
+@pytest.mark.parametrize("name, a, b, clip", [
+    ("adds", 0x7FFFFFFF, 1, True),
+    ("adds", 0x80000000, -1, True),
+    ("adds", 0x80000000, 0x80000000, True),
+    ("adds", 0x7FFFFFFE, 1, False),
+    ("adds", 0x80000001, -1, False),
+    ("subs", 0x7FFFFFFF, -1, True),
+    ("subs", 0x80000000, 1, True),
+    ("subs", 0, 0x80000000, True),
+    ("subs", 0x7FFFFFFE, -1, False),
+    ("subs", 0x80000001, 1, False),
+    ("add", 0x7FFFFFFF, 1, False),
+    ("sub", 0x80000000, 1, False),
+    ("sat16", 0x7FFFFFFF, 0, False),
+    ("pack", 0x7FFFFFFF, 0x80000000, False),
+    ("adds", None, 1, None),
+])
+def test_clamped(name, a, b, clip):
+    assert clamped(ALU_CODES[name], a & M if a is not None else None, b & M) == clip
+
+
+# An adds of rf0 and rf1 entry 1 reaches the limit exactly in cluster 0 and clamps in the others.
+def near_limit(setup):
+    for cluster in range(4):
+        setup.rf(cluster, 0, 1, 0x7FFFFFFF if cluster else 0x7FFFFFFE)
+        setup.rf(cluster, 1, 1, 1)
+
+
+def flags(tile):
+    return [tile.reg_read(cluster_address(k, CLIP)) for k in range(4)]
+
+
+def adds(unit, enable=True):
+    op = Op().alu(unit, "adds", "RF0", "RF1").rf_read(0, 1).rf_read(1, 1)
+    return op if enable else op.set(**{"alu%d_en" % unit: 0})
+
+
+@pytest.mark.parametrize("unit", [0, 1, 2])
+def test_flag_per_cluster_and_alu(unit):
+    tile = run([adds(unit)], near_limit)
+    assert flags(tile) == [0, 1, 1, 1]
+
+
+def test_read_clears_and_reset_value():
+    tile = run([adds(0)], near_limit)
+    assert flags(tile) == [0, 1, 1, 1]
+    assert flags(tile) == [0, 0, 0, 0]
+    assert flags(Tile()) == [0, 0, 0, 0]
+
+
+def test_idle_alu_and_other_operations_never_set():
+    others = Op().alu(0, "add", "RF0", "RF1").alu(2, "sat16", "RF0").rf_read(0, 1).rf_read(1, 1)
+    assert flags(run([adds(1, enable=False), others, nop()], near_limit)) == [0, 0, 0, 0]
+
+
+def test_writes_ignored_and_unknown_operands():
+    tile = run([adds(0)], near_limit)
+    for k in range(4):
+        tile.reg_write(cluster_address(k, CLIP), 0)
+    assert flags(tile) == [0, 1, 1, 1]
+    tile = run([Op().alu(0, "adds", "RF0", "RF1").rf_read(0, 9).rf_read(1, 9)])
+    assert flags(tile) == [None] * 4
+
+
+def test_id():
+    assert Tile().reg_read(ID) == 0x4A480003
