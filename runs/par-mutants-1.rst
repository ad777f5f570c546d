par-mutants-1: mutants in the parity derivative's RTL
=====================================================

The sign-off's mutant check on the parity derivative (``VARIANT=par``) at both levels: its default draw and the
draws of seeds 1 to 5, to put mutants into the parity logic, then seed 2 at the top again after the bench's
answer to the one survivor found there. Every run was ``--only mutants`` with ``-j 4``, one at a time, each in
its own ``--out`` folder under ``build/par/``::

    signoff run signoff/dsp_cluster-par.toml --only mutants -j 4 --out build/par/mutants_cluster_d
    signoff run signoff/jinghu_dsp-par.toml --only mutants -j 4 --out build/par/mutants_top_d
    signoff run signoff/dsp_cluster-par.toml --only mutants -j 4 --seed N --out build/par/mutants_cluster_sN
    signoff run signoff/jinghu_dsp-par.toml --only mutants -j 4 --seed N --out build/par/mutants_top_sN
    signoff run build/par/mutants_bench/jinghu_dsp-par.toml --only mutants -j 4 --seed 2 --out build/par/mutants_top_s2b

for N = 1 to 5. The RTL is the derivative's patch as committed (``build/par/src``, revision 3's patch and then
``variants/par/design.patch``); it did not change during these runs. The bench is the patch's of ee95c52 (the same
bench in ecca802, which changed the bench's README only) for every run up to seed 4, and that of 33b9872 for seed 5
at both levels and for the last run: ``build/par/src`` was made again from the patch of 33b9872 at 01:53:39 by a
make of the derivative, between the starts of ``cluster_s4`` and ``top_s5``. The last run reads a copy of
``signoff/jinghu_dsp-par.toml`` under ``build/par/mutants_bench/`` whose design description is
``build/par/designs/jinghu_dsp.json`` with the bench file taken from a working copy of the derivative's sources with
the patch of 33b9872, made while ``build/par/src`` was in use by a sign-off run of the derivative; it is the bench
file that ``build/par/src`` holds since 01:53:39.

The draw comes from the text of each expression, so the same seed gives the same mutants on the same RTL (the
default draw at the cluster gave the same 54 mutants and verdicts, some caught by another run first, as the
cluster's sign-off run in ``build/par/signoff_dsp_cluster``). A mutant is counted in the *parity logic* when its
line is new in the derivative, or changed from revision 3's RTL with white space ignored: the whole of
``sram_256x32p.sv``, ``sram_256x128p.sv`` and ``parity_log.sv``, and the new or changed lines of ``cluster_cfg.sv``,
``cluster_sram_port.sv``, ``core_regs.sv``, ``sequencer.sv``, ``shm_return.sv``, ``shm_bank_stage.sv``,
``shm_system.sv``, ``dsp_cluster.sv``, ``jinghu_dsp.sv`` and ``reg_port.sv``. A mutant on an unchanged line of those
files (for example the hold gate's enable in ``cluster_sram_port.sv``, which revision 3 has) counts outside it. The
mutant files list both replaced verdicts (``equivalent``, proved to change no output; ``set aside``) and the counted
ones; the counts below include the replaced ones in the parity columns, since each was drawn there.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (``--out``)
     - level, draw
     - seconds
     - all: caught of 30 (bar 85%)
     - control: caught of 20 (bar 70%)
     - check
     - in the parity logic: drawn, caught, equivalent, survived
   * - ``mutants_cluster_d``
     - ``dsp_cluster``, default
     - 135
     - 29 (96.7%), 2 equivalent replaced
     - 20 (100.0%), 1 equivalent, 1 set aside replaced
     - pass
     - 5: 3 caught, 2 equivalent, 0 survived
   * - ``mutants_top_d``
     - ``jinghu_dsp``, default
     - 260
     - 29 (96.7%)
     - 20 (100.0%), 2 set aside replaced
     - pass
     - 5: 5 caught, 0 equivalent, 0 survived
   * - ``mutants_cluster_s1``
     - ``dsp_cluster``, seed 1
     - 161
     - 26 (86.7%)
     - 19 (95.0%)
     - pass
     - 8: 8 caught, 0 equivalent, 0 survived
   * - ``mutants_top_s1``
     - ``jinghu_dsp``, seed 1
     - 313
     - 29 (96.7%), 1 equivalent replaced
     - 17 (85.0%), 1 equivalent replaced
     - pass
     - 5: 3 caught, 2 equivalent, 0 survived
   * - ``mutants_cluster_s2``
     - ``dsp_cluster``, seed 2
     - 158
     - 27 (90.0%)
     - 13 (65.0%)
     - FAIL
     - 6: 6 caught, 0 equivalent, 0 survived
   * - ``mutants_top_s2``
     - ``jinghu_dsp``, seed 2
     - 391
     - 25 (83.3%)
     - 17 (85.0%), 1 equivalent replaced
     - FAIL
     - 5: 4 caught, 0 equivalent, 1 survived
   * - ``mutants_cluster_s3``
     - ``dsp_cluster``, seed 3
     - 140
     - 27 (90.0%), 1 equivalent replaced
     - 18 (90.0%)
     - pass
     - 5: 5 caught, 0 equivalent, 0 survived
   * - ``mutants_top_s3``
     - ``jinghu_dsp``, seed 3
     - 346
     - 27 (90.0%), 2 equivalent replaced
     - 19 (95.0%), 1 set aside replaced
     - pass
     - 4: 4 caught, 0 equivalent, 0 survived
   * - ``mutants_cluster_s4``
     - ``dsp_cluster``, seed 4
     - 134
     - 27 (90.0%)
     - 19 (95.0%), 1 equivalent replaced
     - pass
     - 8: 7 caught, 1 equivalent, 0 survived
   * - ``mutants_top_s4``
     - ``jinghu_dsp``, seed 4
     - 294
     - 26 (86.7%)
     - 20 (100.0%)
     - pass
     - 5: 5 caught, 0 equivalent, 0 survived
   * - ``mutants_cluster_s5``
     - ``dsp_cluster``, seed 5 (bench of 33b9872)
     - 154
     - 26 (86.7%)
     - 19 (95.0%)
     - pass
     - 6: 6 caught, 0 equivalent, 0 survived
   * - ``mutants_top_s5``
     - ``jinghu_dsp``, seed 5 (bench of 33b9872)
     - 249
     - 28 (93.3%), 1 equivalent replaced
     - 18 (90.0%)
     - pass
     - 4: 3 caught, 1 equivalent, 0 survived
   * - ``mutants_top_s2b``
     - ``jinghu_dsp``, seed 2, bench of 33b9872
     - 366
     - 25 (83.3%)
     - 18 (90.0%), 1 equivalent replaced
     - FAIL
     - 5: 5 caught, 0 equivalent, 0 survived

Over the twelve draws (``mutants_top_s2b`` repeats the draw of ``mutants_top_s2``), 66 mutants fell in the
parity logic: 59 were caught, 6 proved equivalent and 1 survived, and that one is caught with the bench of
33b9872. The bars failed in two draws, both for mutants outside the parity logic: seed 2 at the top (25 of 30
over all modules, under 85%; 25 of 30 also after the answer) and seed 2 at the cluster (13 of 20 in control
logic, under 70%). The default draws, which the sign-off uses, pass both bars at both levels.

Mutants in the parity logic
---------------------------

Paths are those of the mutant files: ``build/par/src/rtl`` holds the derivative's patched files, ``rtl/`` the
frozen ones. A verdict names the first run that failed.

.. list-table::
   :header-rows: 1

   * - run
     - mutant
     - place
     - change
     - verdict (run that failed)
   * - cluster, default
     - 7 (all)
     - ``build/par/src/rtl/parity_log.sv:60``
     - u_cfg.u_perr.key[0] stuck at 1 in 'key[t] <= key[s]', in the logic of u_cfg.u_perr.wins
     - equivalent
   * - cluster, default
     - 10 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:15``
     - '^wdata[31:16]' stuck at 0, in the logic of u_hist.wparity
     - caught (test=regs)
   * - cluster, default
     - 13 (all)
     - ``build/par/src/rtl/cluster_sram_port.sv:112``
     - rst_q stuck at 1 in 'loaded_q <= 1'b0;', in the logic of u_coef_port.loaded_q
     - equivalent
   * - cluster, default
     - 25 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:156``
     - u_cfg.sram_read stuck at 0
     - caught (test=regs)
   * - cluster, default
     - 104 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:142``
     - 'start && we_q && in_perr_ctrl' stuck at 0 as the condition of 'perr_ctrl_q <= wdata_q[2:0];', in the logic of u_cfg.perr_ctrl_q
     - caught (test=workload)
   * - top, default
     - 1 (all)
     - ``build/par/src/rtl/parity_log.sv:61``
     - '!(valid[t] && t_first)' inverted, in the logic of u_core_regs.u_perr.wins
     - caught (test=regs)
   * - top, default
     - 3 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:207``
     - u_cluster1.u_cfg.perr_sticky[1] stuck at 0 in '\|perr_sticky', in the logic of u_cluster1.u_cfg.perr_q
     - caught (test=regs)
   * - top, default
     - 11 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:15``
     - u_bank5.wdata[26] stuck at 0 in '^wdata[31:16]', in the logic of u_bank5.wparity
     - caught (test=workload)
   * - top, default
     - 25 (all)
     - ``build/par/src/rtl/sram_256x128p.sv:17``
     - u_imem.wdata[33] stuck at 1 in '^wdata[16\*k +: 16]', in the logic of u_imem.wparity
     - caught (test=workload)
   * - top, default
     - 29 (all)
     - ``build/par/src/rtl/parity_log.sv:74``
     - 'memory[s] == MEMORY_BITS'(m)' inverted in 'valid[s] && memory[s] == MEMORY_BITS'(m)', in the logic of u_core_regs.u_perr.found
     - caught (test=regs)
   * - cluster, seed 1
     - 7 (all)
     - ``build/par/src/rtl/parity_log.sv:77``
     - u_cfg.u_perr.first_slice[2] inverted in '{SLICE_BITS{wins[s]}} & first_slice[s]', in the logic of u_cfg.u_perr.win_slice
     - caught (test=regs)
   * - cluster, seed 1
     - 9 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:17``
     - u_coef.wdata[7] stuck at 1 at pin wd_in of u_coef.u_macro
     - caught (test=smoke)
   * - cluster, seed 1
     - 13 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:138``
     - u_cfg.perr_ctrl_q[2] stuck at 0
     - caught (test=regs)
   * - cluster, seed 1
     - 14 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:142``
     - u_cfg.wdata_q[0] stuck at 1 in 'perr_ctrl_q <= wdata_q[2:0];', in the logic of u_cfg.perr_ctrl_q
     - caught (test=regs)
   * - cluster, seed 1
     - 24 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:156``
     - u_cfg.finish_q stuck at 1 in 'finish_q && !we_q', in the logic of u_cfg.sram_read
     - caught (test=regs)
   * - cluster, seed 1
     - 29 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:156``
     - u_cfg.sram_read inverted
     - caught (test=workload)
   * - cluster, seed 1
     - 100 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:107``
     - u_cfg.in_perr_ctrl stuck at 1
     - caught (test=smoke)
   * - cluster, seed 1
     - 101 (control)
     - ``build/par/src/rtl/parity_log.sv:95``
     - 'kept == '0' stuck at 0, in the logic of u_cfg.u_perr.first_memory_q
     - caught (test=regs)
   * - top, seed 1
     - 10 (all)
     - ``build/par/src/rtl/sram_256x128p.sv:17``
     - u_cfg_router.wdata[17] inverted in '^wdata[16\*k +: 16]', in the logic of u_imem.wparity
     - caught (test=workload)
   * - top, seed 1
     - 11 (all)
     - ``build/par/src/rtl/parity_log.sv:74``
     - 'memory[s] == MEMORY_BITS'(m)' stuck at 0, in the logic of u_core_regs.u_perr.found
     - equivalent
   * - top, seed 1
     - 18 (all)
     - ``build/par/src/rtl/cluster_sram_port.sv:85``
     - u_cluster1.u_hist_port.pipe_address[2] inverted in 'read_address_q <= pipe_address;', in the logic of u_cluster1.u_hist_port.read_address_q
     - caught (test=regs)
   * - top, seed 1
     - 26 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:17``
     - u_shm.u_bank_stage.bank_addr[58] stuck at 0 at pin addr_in of u_bank7.u_macro
     - caught (test=iir)
   * - top, seed 1
     - 92 (control)
     - ``build/par/src/rtl/core_regs.sv:227``
     - bit 0 of a constant inverted in 'result_q <= access_we ? '0 : {27'd0, perr_status, status_now};', in the logic of u_core_regs.shm_reg_we_q
     - equivalent
   * - cluster, seed 2
     - 8 (all)
     - ``build/par/src/rtl/parity_log.sv:62``
     - '!(valid[s] && !t_first)' stuck at 0, in the logic of u_cfg.u_perr.wins
     - caught (test=regs)
   * - cluster, seed 2
     - 10 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:15``
     - u_coef.wparity[1] inverted
     - caught (test=workload)
   * - cluster, seed 2
     - 13 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:156``
     - 'finish_q && !we_q' stuck at 0 in 'finish_q && !we_q && (in_hist \|\| in_coef)', in the logic of u_cfg.sram_read
     - caught (test=regs)
   * - cluster, seed 2
     - 27 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:141``
     - 'start && we_q' stuck at 0, in the logic of u_cfg.perr_ctrl_q
     - caught (test=workload)
   * - cluster, seed 2
     - 96 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:207``
     - '\|perr_sticky' inverted, in the logic of u_cfg.perr_q
     - caught (test=core_reset)
   * - cluster, seed 2
     - 103 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:141``
     - u_cfg.in_perr_ctrl inverted in 'start && we_q && in_perr_ctrl', in the logic of u_cfg.perr_ctrl_q
     - caught (test=workload)
   * - top, seed 2
     - 2 (all)
     - ``build/par/src/rtl/parity_log.sv:74``
     - 'valid[s] && memory[s] == MEMORY_BITS'(m)' stuck at 1, in the logic of u_core_regs.u_perr.found
     - caught (test=core_reset)
   * - top, seed 2
     - 24 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:17``
     - u_cluster3.u_coef.wparity[0] inverted at pin wd_in of u_cluster3.u_coef.u_macro
     - caught (test=workload)
   * - top, seed 2
     - 25 (all)
     - ``build/par/src/rtl/sram_256x128p.sv:31``
     - u_imem.ce stuck at 0 at pin ce_in of u_imem.u_parity
     - caught (test=workload)
   * - top, seed 2
     - 92 (control)
     - ``build/par/src/rtl/core_regs.sv:311``
     - 'state_q == IMEM_READ' stuck at 0 as the condition of 'if (state_q == IMEM_READ) begin', in the logic of u_core_regs.imem_read_q
     - caught (test=regs)
   * - top, seed 2
     - 101 (control)
     - ``build/par/src/rtl/cluster_sram_port.sv:85``
     - 'advance && pipe_read && !pipe_write' stuck at 1 as the condition of 'read_address_q <= pipe_address;', in the logic of u_cluster1.u_hist_port.read_address_q
     - survived; caught (test=regs) in ``mutants_top_s2b`` with the bench of 33b9872
   * - cluster, seed 3
     - 0 (all)
     - ``build/par/src/rtl/dsp_cluster.sv:383``
     - u_coef_port.cfg_write inverted in 'cfg_coef_access && cfg_write', in the logic of u_coef.inject
     - caught (test=regs)
   * - cluster, seed 3
     - 3 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:106``
     - u_cfg.addr_q[10] inverted in 'addr_q == 12'h271', in the logic of u_cfg.in_perr
     - caught (test=regs)
   * - cluster, seed 3
     - 7 (all)
     - ``build/par/src/rtl/parity_log.sv:42``
     - u_cfg.u_perr.error[1] inverted in '\|error[s]', in the logic of u_cfg.u_perr.valid
     - caught (test=workload)
   * - cluster, seed 3
     - 10 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:15``
     - u_hist.inject[1] inverted in '{^wdata[31:16], ^wdata[15:0]} ^ inject', in the logic of u_hist.wparity
     - caught (test=regs)
   * - cluster, seed 3
     - 16 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:167``
     - bit 1 of 'in_coef ? coef_rparity : hist_rparity' stuck at 0 in 'read_parity_q <= in_coef ? coef_rparity : hist_rparity;', in the logic of u_cfg.read_parity_q
     - caught (test=regs)
   * - top, seed 3
     - 11 (all)
     - ``build/par/src/rtl/parity_log.sv:95``
     - u_cluster0.u_cfg.u_perr.win_memory inverted in 'if (kept == '0) begin', in the logic of u_cluster0.u_cfg.u_perr.first_memory_q
     - caught (test=workload)
   * - top, seed 3
     - 12 (all)
     - ``build/par/src/rtl/cluster_sram_port.sv:112``
     - 'advance && pending_q' stuck at 1 in 'loaded_q <= 1'b0;', in the logic of u_cluster0.u_hist_port.loaded_q
     - caught (test=workload)
   * - top, seed 3
     - 17 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:17``
     - u_cluster3.u_hist.wdata[12] stuck at 1 at pin wd_in of u_cluster3.u_hist.u_macro
     - caught (test=paths)
   * - top, seed 3
     - 27 (all)
     - ``build/par/src/rtl/sram_256x128p.sv:17``
     - u_imem.wparity[2] stuck at 1
     - caught (test=workload)
   * - cluster, seed 4
     - 8 (all)
     - ``build/par/src/rtl/parity_log.sv:78``
     - u_cfg.u_perr.wins[2] stuck at 0 in '{8{wins[s]}} & word[s]', in the logic of u_cfg.u_perr.win_word
     - caught (test=regs)
   * - cluster, seed 4
     - 9 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:17``
     - u_coef.ce inverted at pin ce_in of u_coef.u_macro
     - caught (test=smoke)
   * - cluster, seed 4
     - 13 (all)
     - ``build/par/src/rtl/cluster_sram_port.sv:112``
     - rst_q inverted in 'loaded_q <= 1'b0;', in the logic of u_coef_port.loaded_q
     - caught (test=regs)
   * - cluster, seed 4
     - 18 (all)
     - ``build/par/src/rtl/cluster_sram_port.sv:119``
     - '^operand_q[16\*h +: 16]' stuck at 1 in '^operand_q[16\*h +: 16] != operand_parity_q[h]', in the logic of u_coef_port.operand_error
     - caught (test=workload)
   * - cluster, seed 4
     - 24 (all)
     - ``build/par/src/rtl/cluster_sram_port.sv:104``
     - u_hist_port.sram_rparity[0] inverted in 'held_q ? hold_parity_q : sram_rparity', in the logic of u_hist_port.operand_parity_q
     - caught (test=regs)
   * - cluster, seed 4
     - 25 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:240``
     - u_cfg.in_perr inverted as the condition of 'read_value = perr_value;', in the logic of u_cfg.read_value
     - caught (test=smoke)
   * - cluster, seed 4
     - 92 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:156``
     - u_cfg.in_coef stuck at 0 in 'in_hist \|\| in_coef', in the logic of u_cfg.sram_read
     - caught (test=regs)
   * - cluster, seed 4
     - 95 (control)
     - ``build/par/src/rtl/cluster_sram_port.sv:84``
     - u_hist_port.pipe_read stuck at 1 in 'advance && pipe_read', in the logic of u_hist_port.read_address_q
     - equivalent
   * - top, seed 4
     - 0 (all)
     - ``build/par/src/rtl/parity_log.sv:61``
     - '!(valid[t] && t_first)' stuck at 0 in 'wins[s] && !(valid[t] && t_first)', in the logic of u_core_regs.u_perr.wins
     - caught (test=regs)
   * - top, seed 4
     - 4 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:183``
     - 'finish_q && !we_q' stuck at 1 in 'finish_q && !we_q && in_perr', in the logic of u_cluster3.u_cfg.perr_read
     - caught (test=regs)
   * - top, seed 4
     - 6 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:15``
     - '^wdata[31:16]' inverted, in the logic of u_bank1.wparity
     - caught (test=workload)
   * - top, seed 4
     - 27 (all)
     - ``build/par/src/rtl/sram_256x128p.sv:17``
     - u_imem.wparity[1] inverted
     - caught (test=workload)
   * - top, seed 4
     - 99 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:156``
     - u_cluster1.u_cfg.finish_q stuck at 0 in 'finish_q && !we_q', in the logic of u_cluster1.u_cfg.sram_read
     - caught (test=regs)
   * - cluster, seed 5
     - 4 (all)
     - ``build/par/src/rtl/cluster_sram_port.sv:110``
     - u_coef_port.loaded_q inverted
     - caught (test=workload)
   * - cluster, seed 5
     - 8 (all)
     - ``build/par/src/rtl/parity_log.sv:42``
     - '\|error[s]' stuck at 1 in 'enable && \|error[s]', in the logic of u_cfg.u_perr.valid
     - caught (test=workload)
   * - cluster, seed 5
     - 9 (all)
     - ``build/par/src/rtl/cluster_cfg.sv:158``
     - u_cfg.read_check_q inverted
     - caught (test=workload)
   * - cluster, seed 5
     - 10 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:17``
     - u_coef.wdata[25] stuck at 1 at pin wd_in of u_coef.u_macro
     - caught (test=smoke)
   * - cluster, seed 5
     - 22 (all)
     - ``build/par/src/rtl/parity_log.sv:78``
     - bit 0 of '{8{wins[s]}} & word[s]' stuck at 0 in 'win_word \| ({8{wins[s]}} & word[s])', in the logic of u_cfg.u_perr.win_word
     - caught (test=regs)
   * - cluster, seed 5
     - 109 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:156``
     - u_cfg.in_coef inverted in 'in_hist \|\| in_coef', in the logic of u_cfg.sram_read
     - caught (test=workload)
   * - top, seed 5
     - 0 (all)
     - ``build/par/src/rtl/parity_log.sv:62``
     - 'valid[s] && !t_first' stuck at 0 in '!(valid[s] && !t_first)', in the logic of u_core_regs.u_perr.wins
     - equivalent
   * - top, seed 5
     - 25 (all)
     - ``build/par/src/rtl/sram_256x32p.sv:15``
     - u_bank3.wdata[27] inverted in '^wdata[31:16]', in the logic of u_bank3.wparity
     - caught (test=workload)
   * - top, seed 5
     - 26 (all)
     - ``build/par/src/rtl/sram_256x128p.sv:17``
     - u_imem.wdata[78] inverted in '^wdata[16\*k +: 16]', in the logic of u_imem.wparity
     - caught (test=workload)
   * - top, seed 5
     - 28 (all)
     - ``build/par/src/rtl/parity_log.sv:95``
     - u_cluster3.u_cfg.u_perr.kept[1] stuck at 1 in 'kept == '0', in the logic of u_cluster3.u_cfg.u_perr.first_memory_q
     - caught (test=regs)

The six equivalent ones were proved by the check to change no output and were replaced in their draws. For the
last one of the table's kind, the read address taken on every advancing edge without a write
(``mutants_cluster_s4`` mutant 95), the reason can be read off the RTL: the operand register loads on the first
advancing edge after the read's access edge and takes the address as it stood before that edge. The others were
not analysed beyond the proof.

The survivor and its answer
---------------------------

``mutants_top_s2`` mutant 101 lets ``u_cluster1.u_hist_port.read_address_q``, the address of a ``hist`` load kept
until its operand register loads, take ``pipe_address`` on every edge instead of only on the read's access edge. The
address generator steps on that access edge, so the logged address goes wrong only where a frozen edge falls between
the access and the operand load and the generator's stride is not 0. The mutant survived, so no ``hist`` error of
the bench met both: the second program's ``hist`` pattern has stride 0, and in the first program no freeze fell
between a ``hist`` error's access and its load.

The answer (commit 33b9872, ``variants/par/design.patch``): the first two fetch steps of the first parity
program also load a ``hist`` word, then a ``coef`` word, with an error in the slot right after the WI on which
the tile stalls. The read's access edge comes before the freeze, its operand register loads when the stall ends,
and by then the address generator (stride 1) has stepped, so ``PERR`` must give the read's own word, 0x2A. With
the mutant on, ``test=regs`` fails there::

    ERROR 169536.370 ns [parity, first program] PERR of cluster 1, at parity step 26: 0x5271 reads 0x2b010001,
    expected 0x2a010001

and in ``mutants_top_s2b`` the mutant is caught by ``test=regs``. With no mutant on, all twelve runs pass in
the sign-off's bench check of the same bench (``signoff run build/par/mutants_bench/jinghu_dsp-par.toml --only
bench -j 2``, 16 of 16 items, 9.4 s of simulation in all, ``FIGURE cycles`` 2486). The ``coef`` load beside it
is meant to guard the same register of ``u_coef_port``, for which no mutant was drawn; it was not tried with
one.

Survivors
---------

Every survivor of the twelve draws, with its place. All but mutant 101 of seed 2 at the top lie outside the
parity logic; they were not answered here.

.. list-table::
   :header-rows: 1

   * - run
     - mutant
     - place
     - change
     - where
   * - cluster, default
     - 2 (all)
     - ``rtl/cluster_mul.sv:21``
     - rst_q stuck at 1 in 'if (reset) begin', in the logic of u_mul.sum_valid_q
     - outside the parity logic
   * - top, default
     - 20 (all)
     - ``rtl/reg_bridge.sv:89``
     - '!busy_q && req_sync && !ack_q' stuck at 1 as the condition of 'if (!busy_q && req_sync && !ack_q) begin', in the logic of u_reg_bridge.addr_q
     - outside the parity logic
   * - cluster, seed 1
     - 3 (all)
     - ``rtl/cluster_agu.sv:35``
     - g_window[0].u_window.cfg_field[0] stuck at 0 in 'cfg_field == 3'd0', in the logic of u_agu_shm_rd.restart_base
     - outside the parity logic
   * - cluster, seed 1
     - 10 (all)
     - ``rtl/cluster_regfile.sv:22``
     - g_rf[1].u_regfile.write_enable stuck at 1 in 'write_enable && (write_entry == 5'(entry))', in the logic of g_rf[1].u_regfile.g_entry[30].u_gate.enable
     - outside the parity logic
   * - cluster, seed 1
     - 17 (all)
     - ``build/par/src/rtl/dsp_cluster.sv:731``
     - link_q[12] stuck at 1 in '{32{select[4]}} & s4', in the logic of u_alu1.operand_a
     - outside the parity logic
   * - cluster, seed 1
     - 21 (all)
     - ``build/par/src/rtl/cluster_alu.sv:65``
     - bit 14 of 'operand_a & operand_b' stuck at 0 in '{32{function_sel[AND]}} & (operand_a & operand_b)', in the logic of u_alu0.logic_result
     - outside the parity logic
   * - cluster, seed 1
     - 105 (control)
     - ``rtl/cluster_mul.sv:20``
     - u_mul.product_valid_q stuck at 1
     - outside the parity logic
   * - top, seed 1
     - 3 (all)
     - ``build/par/src/rtl/shm_return.sv:99``
     - u_shm.u_return.waiting stuck at 0
     - outside the parity logic
   * - top, seed 1
     - 102 (control)
     - ``build/par/src/rtl/shm_bank_stage.sv:144``
     - bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_shm.u_bank_stage.host_state
     - outside the parity logic
   * - top, seed 1
     - 103 (control)
     - ``rtl/cfg_router.sv:89``
     - 'state_q == IDLE && start' inverted as the condition of 'if (state_q == IDLE && start) begin', in the logic of u_cfg_router.addr_q
     - outside the parity logic
   * - top, seed 1
     - 106 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:111``
     - u_cluster3.u_cfg.start stuck at 1 in 'start && we_q', in the logic of u_cluster3.u_cfg.rf_write
     - outside the parity logic
   * - cluster, seed 2
     - 7 (all)
     - ``build/par/src/rtl/cluster_alu.sv:65``
     - u_alu0.operand_a[31] stuck at 1 in 'operand_a & operand_b', in the logic of u_alu0.logic_result
     - outside the parity logic
   * - cluster, seed 2
     - 9 (all)
     - ``rtl/clock_gate.sv:10``
     - g_rf[0].u_regfile.g_entry[0].u_gate.clk inverted at pin CLK of g_rf[0].u_regfile.g_entry[27].u_gate.u_icg
     - outside the parity logic
   * - cluster, seed 2
     - 12 (all)
     - ``rtl/cluster_agu.sv:33``
     - bit 9 of '{1'b0, outer_q} + 1'b1' stuck at 0, in the logic of u_agu_shm_wr.outer_last
     - outside the parity logic
   * - cluster, seed 2
     - 92 (control)
     - ``rtl/cluster_agu.sv:72``
     - bit 5 of the value after 'if (!inner_last) begin' stuck at 0, in the logic of u_agu_shm_rd.outer_q
     - outside the parity logic
   * - cluster, seed 2
     - 93 (control)
     - ``rtl/cluster_regfile.sv:22``
     - 'write_entry == 5'(entry)' stuck at 1, in the logic of g_rf[0].u_regfile.g_entry[31].u_gate.enable
     - outside the parity logic
   * - cluster, seed 2
     - 98 (control)
     - ``build/par/src/rtl/cluster_cfg.sv:248``
     - '!we_q' stuck at 1 in 'finish_q && !we_q', in the logic of u_cfg.cfg_rdata
     - outside the parity logic
   * - cluster, seed 2
     - 100 (control)
     - ``rtl/cluster_window.sv:27``
     - g_window[1].u_window.pointer_q[2] stuck at 0 in '{1'b0, pointer_q} + 6'd1', in the logic of g_window[1].u_window.pointer_plus
     - outside the parity logic
   * - cluster, seed 2
     - 105 (control)
     - ``rtl/cluster_regfile.sv:22``
     - g_rf[0].u_regfile.write_enable stuck at 1 in 'write_enable && (write_entry == 5'(entry))', in the logic of g_rf[0].u_regfile.g_entry[5].u_gate.enable
     - outside the parity logic
   * - cluster, seed 2
     - 106 (control)
     - ``build/par/src/rtl/cluster_sram_port.sv:35``
     - u_hist_port.cfg_access stuck at 1 in 'pipe_access \|\| cfg_access', in the logic of u_hist_port.u_sram_gate.enable
     - outside the parity logic
   * - cluster, seed 2
     - 109 (control)
     - ``rtl/cluster_agu.sv:66``
     - 'cfg_field <= 3'd4' stuck at 1 in 'cfg_write && cfg_field <= 3'd4', in the logic of u_agu_shm_wr.address_q
     - outside the parity logic
   * - top, seed 2
     - 3 (all)
     - ``build/par/src/rtl/dsp_cluster.sv:731``
     - u_cluster0.mul_b_sel_e[3] stuck at 0 in '{32{select[3]}} & s3', in the logic of u_cluster0.u_mul.operand_b
     - outside the parity logic
   * - top, seed 2
     - 6 (all)
     - ``build/par/src/rtl/cluster_alu.sv:97``
     - '(value[31:15] == '0) \| (value[31:15] == '1)' stuck at 0 as the condition of 'return value;', in the logic of u_cluster2.u_alu2.sat_b
     - outside the parity logic
   * - top, seed 2
     - 17 (all)
     - ``rtl/shm_request_station.sv:26``
     - u_shm.u_central.request_in[7] stuck at 1 in 'request_in[p] && address_in[p][2:0] == 3'(b)', in the logic of u_shm.u_central.bank_count_in
     - outside the parity logic
   * - top, seed 2
     - 23 (all)
     - ``rtl/reg_bridge.sv:88``
     - u_reg_bridge.addr_q[14] inverted
     - outside the parity logic
   * - top, seed 2
     - 26 (all)
     - ``build/par/src/rtl/jinghu_dsp.sv:161``
     - the value after 'if (!rst_sync) begin' stuck at 1, in the logic of ready_early_q
     - outside the parity logic
   * - top, seed 2
     - 93 (control)
     - ``build/par/src/rtl/shm_bank_stage.sv:126``
     - u_shm.u_stall_ctrl.frozen_q stuck at 0 as the condition of 'if (advance) begin', in the logic of u_shm.u_bank_stage.deferral_bank
     - outside the parity logic
   * - top, seed 2
     - 101 (control)
     - ``build/par/src/rtl/cluster_sram_port.sv:85``
     - 'advance && pipe_read && !pipe_write' stuck at 1 as the condition of 'read_address_q <= pipe_address;', in the logic of u_cluster1.u_hist_port.read_address_q
     - parity logic: answered, caught (test=regs) in ``mutants_top_s2b``
   * - top, seed 2
     - 106 (control)
     - ``build/par/src/rtl/sequencer.sv:127``
     - bit 27 of the value after 'end else if (start) begin' stuck at 0 in 'if (!rst_n) begin', in the logic of u_sequencer.remaining_q
     - outside the parity logic
   * - cluster, seed 3
     - 4 (all)
     - ``build/par/src/rtl/cluster_alu.sv:97``
     - bit 0 of the value after 'return 32'hFFFF_8000;' stuck at 0 in 'return value;', in the logic of u_alu0.sat_b
     - outside the parity logic
   * - cluster, seed 3
     - 15 (all)
     - ``build/par/src/rtl/dsp_cluster.sv:720``
     - bit 0 of '6'd1 << code' stuck at 1, in the logic of mul_b_sel_e
     - outside the parity logic
   * - cluster, seed 3
     - 17 (all)
     - ``build/par/src/rtl/dsp_cluster.sv:425``
     - rst_q stuck at 1 in 'if (reset) begin', in the logic of link_valid_r
     - outside the parity logic
   * - cluster, seed 3
     - 94 (control)
     - ``rtl/cluster_regfile.sv:22``
     - g_rf[1].u_regfile.write_enable stuck at 1 in 'write_enable && (write_entry == 5'(entry))', in the logic of g_rf[1].u_regfile.g_entry[13].u_gate.enable
     - outside the parity logic
   * - cluster, seed 3
     - 100 (control)
     - ``rtl/cluster_mul.sv:21``
     - the value after 'end else if (advance) begin' stuck at 1 in 'if (reset) begin', in the logic of u_mul.sum_valid_q
     - outside the parity logic
   * - top, seed 3
     - 0 (all)
     - ``rtl/cluster_agu.sv:33``
     - u_cluster3.u_agu_hist.count2_q[6] stuck at 0 in '({1'b0, outer_q} + 1'b1) >= {1'b0, count2_q}', in the logic of u_cluster3.u_agu_hist.outer_last
     - outside the parity logic
   * - top, seed 3
     - 1 (all)
     - ``build/par/src/rtl/cluster_alu.sv:51``
     - '~less' stuck at 0 in 'function_sel[MAX] & ~less', in the logic of u_cluster1.u_alu1.take_a
     - outside the parity logic
   * - top, seed 3
     - 14 (all)
     - ``build/par/src/rtl/core_regs.sv:182``
     - u_shm.u_bank_stage.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_core_regs.cfg_start_q
     - outside the parity logic
   * - top, seed 3
     - 108 (control)
     - ``build/par/src/rtl/sequencer.sv:150``
     - u_sequencer.take stuck at 1 in 'take && fetched[101]', in the logic of u_sequencer.drain_q
     - outside the parity logic
   * - cluster, seed 4
     - 1 (all)
     - ``build/par/src/rtl/cluster_sram_port.sv:68``
     - '!held_q' stuck at 1, in the logic of u_hist_port.u_hold_gate.enable
     - outside the parity logic
   * - cluster, seed 4
     - 5 (all)
     - ``rtl/cluster_agu.sv:35``
     - g_window[0].u_window.cfg_data[5] stuck at 0 in '(cfg_field == 3'd0) ? cfg_data : base_q', in the logic of u_agu_coef.restart_base
     - outside the parity logic
   * - cluster, seed 4
     - 22 (all)
     - ``rtl/cluster_mul.sv:131``
     - u_mul.sum_valid_q stuck at 1 in 'advance && sum_valid_q', in the logic of u_mul.u_result_gate.enable
     - outside the parity logic
   * - cluster, seed 4
     - 104 (control)
     - ``rtl/cluster_mul.sv:24``
     - u_mul.product_valid_q stuck at 1 in 'end else if (advance) begin', in the logic of u_mul.sum_valid_q
     - outside the parity logic
   * - top, seed 4
     - 1 (all)
     - ``rtl/cluster_agu.sv:75``
     - bit 5 of a constant inverted in 'end else if (!outer_last) begin', in the logic of u_cluster2.u_agu_coef.outer_q
     - outside the parity logic
   * - top, seed 4
     - 3 (all)
     - ``build/par/src/rtl/dsp_cluster.sv:425``
     - the value after 'if (reset) begin' stuck at 1, in the logic of u_cluster3.mul_en_r
     - outside the parity logic
   * - top, seed 4
     - 9 (all)
     - ``build/par/src/rtl/shm_return.sv:99``
     - u_shm.u_return.waiting stuck at 0
     - outside the parity logic
   * - top, seed 4
     - 25 (all)
     - ``rtl/reg_bridge.sv:44``
     - u_reg_bridge.dropped_q stuck at 0
     - outside the parity logic
   * - cluster, seed 5
     - 1 (all)
     - ``rtl/cluster_regfile.sv:22``
     - g_rf[1].u_regfile.write_enable stuck at 1 in 'write_enable && (write_entry == 5'(entry))', in the logic of g_rf[1].u_regfile.g_entry[23].u_gate.enable
     - outside the parity logic
   * - cluster, seed 5
     - 11 (all)
     - ``build/par/src/rtl/dsp_cluster.sv:724``
     - bit 1 of a constant inverted in '(code < 3'd5) ? 5'(5'd1 << code) : 5'd0', in the logic of shm_wsel_w
     - outside the parity logic
   * - cluster, seed 5
     - 16 (all)
     - ``rtl/cluster_agu.sv:35``
     - 'cfg_field == 3'd0' stuck at 0, in the logic of u_agu_shm_wr.restart_base
     - outside the parity logic
   * - cluster, seed 5
     - 25 (all)
     - ``rtl/cluster_agu.sv:48``
     - g_window[0].u_window.cfg_field[0] stuck at 1 in 'cfg_field == 3'd1', in the logic of u_agu_shm_rd.stride1_q
     - outside the parity logic
   * - cluster, seed 5
     - 108 (control)
     - ``build/par/src/rtl/dsp_cluster.sv:503``
     - rst_q stuck at 1 in 'if (reset) begin', in the logic of shm_wr_e
     - outside the parity logic
   * - top, seed 5
     - 13 (all)
     - ``rtl/clock_gate.sv:10``
     - u_cluster0.g_rf[0].u_regfile.g_entry[0].u_gate.clk inverted at pin CLK of u_cluster1.g_rf[0].u_regfile.g_entry[6].u_gate.u_icg
     - outside the parity logic
   * - top, seed 5
     - 16 (all)
     - ``rtl/decompressor.sv:103``
     - bit 1 of a constant inverted in '2'd2: variant_q[k][v][95:64] <= reg_wdata;', in the logic of u_decompressor.variant_q
     - outside the parity logic
   * - top, seed 5
     - 91 (control)
     - ``build/par/src/rtl/dsp_cluster.sv:41``
     - u_cluster0.g_window[0].u_window.reset stuck at 0
     - outside the parity logic
   * - top, seed 5
     - 104 (control)
     - ``rtl/sync_2ff.sv:11``
     - u_reg_rst_sync.meta_q is never reset
     - outside the parity logic

None of them was analysed here beyond its place, except one. They lie in ``cluster_mul``, ``cluster_regfile``,
``cluster_agu``, ``cluster_alu``, ``cluster_window``, ``clock_gate``, ``reg_bridge``, ``cfg_router``,
``sync_2ff``, ``decompressor`` and ``shm_request_station``, and on revision 3's own lines of ``dsp_cluster``,
``cluster_cfg``, ``cluster_sram_port``, ``core_regs``, ``sequencer``, ``shm_bank_stage``, ``shm_return`` and
``jinghu_dsp``. The row product's record names two of their kinds, the reset of ``u_mul.sum_valid_q`` and the
register crossing's address register (``tb/README.rst``, *Mutants*). The one nearest to the parity checks is
``mutants_cluster_s4`` mutant 1: the hold gate of ``u_hist_port`` opened on every frozen edge while a read is
pending, not only on the first. By the RTL's own comment, a configuration access during a pause clocks the
macro again, so a held ``hist`` load could then take that access's word and its stored parity. The bench makes
configuration reads during a pause on a held load only of ``u_coef`` (the second parity program).

Open
----

* The bars fail for seed 2 at both levels, on survivors outside the parity logic (above). The sign-off's default
  draws pass.
* The survivors outside the parity logic are not answered; the ``u_hist_port`` hold gate (``mutants_cluster_s4``
  mutant 1) is the one nearest to the parity checks.
* Seeds 1 to 4 ran on the bench of ee95c52, seed 5 on that of 33b9872; the default draws and seeds 1, 3 and 4
  were not run again on the later bench, whose only change is the two held loads of the first parity program.
