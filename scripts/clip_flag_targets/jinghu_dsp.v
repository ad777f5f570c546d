module targets (
  input [15:0] u_reg_bridge__addr_q,
  input u_reg_bridge__we_q,
  input u_core_regs__stopped_q,
  output is_cluster, cfg_array, cfg_reg, cfg_reg_bare, cfg_any, clip_addr, clip_bare,
  output protected_write, protected_read, blocked, cfg_any_unblocked,
  output cluster_low, addr_5_0, addr_9_6, not_a8, addr4_qn_reference
);
  wire [15:0] a = u_reg_bridge__addr_q;
  wire [11:0] c = a[11:0];
  wire we = u_reg_bridge__we_q;

  // DECODES OF THE CORE REGISTERS
  assign is_cluster = a[15:14] == 2'd1;
  assign cfg_array = is_cluster && c < 12'h240;
  assign cfg_reg_bare = (c[11:4] == 8'h24 && c[3] == 1'b0 && c[1:0] != 2'd3)
                     || ((c[11:4] == 8'h25 || c[11:4] == 8'h26) && c[2:0] <= 3'd4);
  assign cfg_reg = is_cluster && cfg_reg_bare;
  assign cfg_any = cfg_array || cfg_reg;
  assign clip_bare = c == 12'h270;
  assign clip_addr = is_cluster && clip_bare;
  wire is_seq_rw = a == 16'h0012 || (a[15:4] == 12'h001 && a[3:2] != 2'd0 && a[1:0] != 2'd3);
  wire is_shm_reg_rw = a[15:4] == 12'h002 && a[2:0] <= 3'd4;
  wire is_variant = a[15:6] == 10'h004 && a[3:2] != 2'd0;
  wire is_imem = a[15:10] == 6'h04;
  wire is_shm = a[15:11] == 5'h04;
  assign protected_write = is_seq_rw || is_shm_reg_rw || is_variant || is_imem || is_shm || cfg_array || cfg_reg;
  assign protected_read = is_imem || is_shm || cfg_array;
  assign blocked = !u_core_regs__stopped_q && (we ? protected_write : protected_read);
  assign cfg_any_unblocked = cfg_any && !blocked;

  // PIECES OF 0x270
  assign cluster_low = a[15:14] == 2'b01 && a[11:10] == 2'b00;
  assign addr_5_0 = a[5:0] == 6'b110000;
  assign addr_9_6 = a[9] && !a[7] && a[6];
  assign not_a8 = !a[8];

  // REFERENCE ADDRESS
  // The patched core registers treat 0x270 as the base treats 0x260, the address with bit 4 clear.
  assign addr4_qn_reference = !(a[4] && !clip_addr);
endmodule
