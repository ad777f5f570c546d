signoff-2
=========

The release run of 1.0. A clean clone of commit b191c69 ran ``make signoff SIGNOFF_ARGS=--record`` on 15
cores: both levels from RTL to GDS, the whole sign-off of the cluster and then of the top, and
``make checks CHECK_STAGE=final``. It took 33.6 minutes. ``make handoff`` followed in the same clone. The
layouts are those of cluster-route-8 and top-route-11 (``runs/outline-54.rst``): the clone's final DEFs are
byte for byte those of the working builds, and with ``SIGNOFF_ARGS=--record`` the run wrote
``runs/signoff.csv``.

::

    SIGNOFF PASS dsp_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jinghu_dsp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SCAN SHIFT PASS: 4 of 4 chains, 1004 edges at 10.0 ns
    SCAN SHIFT PASS: 8 of 8 chains, 2684 edges at 10.0 ns
    RESET X PASS: 0 unknown control values over 585.5 ns
    BANK LATENCY PASS: 0 failures
    utilization 54.32% of a 5930.0 um2 core, die 69.120 x 90.720 um
    FLAT TIMING PASS: SS func
    FLAT TIMING PASS: FF func

The lock check has nothing to judge in a clone that has no lock folder beside it. In the working tree the
same locked files pass (``signoff lock``), with the die-area goals and the cluster's ceiling of 24,000 cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsp_cluster`` signoff-1
     - ``dsp_cluster`` signoff-2
     - ``jinghu_dsp`` signoff-1
     - ``jinghu_dsp`` signoff-2
   * - setup slack, SS ``func`` (ps)
     - 68.7
     - 63.5
     - 63.1
     - 109.0
   * - hold slack, FF (ps)
     - 7.9
     - 4.9
     - 8.1
     - 8.9
   * - clock latency, mean (ps) / skew (ps) / port skew (ps)
     - 148 / 26.9 / 19.3
     - 152 / 21.7 / 9.8
     - 462 / 28.1 / 8.1
     - 416 / 25.9 / 9.0
   * - clock slew at registers, TT (ps)
     - 34.9
     - 33.7
     - 38.9
     - 32.1
   * - power (mW) / static drop
     - 8.89 / 0.23%
     - 8.92 / 0.22%
     - 77.8 / 1.47%
     - 78.0 / 1.32%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - lines / branches covered
     - 100% / 99.2%
     - 100% / 99.2%
     - 99.5% / 98.9%
     - 99.5% / 98.9%
   * - DRC and router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - die (um)
     - 72.576 x 90.720
     - 69.120 x 90.720
     - 288.36 x 192.24
     - 288.36 x 192.24
   * - cells, all levels (sign-off)
     - 12,048
     - 12,048
     - 68,741
     - 68,121

The own checks of the final layouts:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1 (rtl-freeze, flat-timing-1)
     - signoff-2
   * - cluster utilization (floorplan check)
     - 51.3%
     - 54.32%
   * - channels
     - 10.296 um
     - 10.296 um
   * - SLVT share of the final layouts
     - 3.1% and 6.2%
     - 2.9% and 7.6%
   * - bank and link latency
     - 7 cycles for all 32 pairs, 2 cycles
     - 7 cycles for all 32 pairs, 2 cycles
   * - flat setup at SS / hold at FF (ps)
     - 49.7 / 8.2
     - 64.1 / 8.7
   * - clock insertion at SS / FF (ps)
     - 501.0 / 314.0
     - 448.4 / 287.7
   * - skew of mid arrivals at SS / FF (ps)
     - 46.1 / 29.1
     - 24.5 / 16.6
   * - spread from earliest early to latest late arrival at SS / FF (ps)
     - 113.5 / 69.0 (read on the kept layouts after the run)
     - 89.4 / 56.1

Worst paths
-----------

The five worst setup paths of the core clock at SS and the five worst hold paths at FF, in ``func``, from the
sign-off's reports (``timing/func/<corner>/setup.rpt`` and ``hold.rpt``) and from flat timing.

.. list-table::
   :header-rows: 1

   * - level, check
     - signoff-1
     - signoff-2
   * - cluster, setup at SS
     - ``alu_b_sel_e[5]`` to ``alu0_q[31]`` +68.7, ``alu_b_sel_e[0]`` to ``alu0_q[30]`` +69.6,
       ``u_agu_shm_wr.inner_q[1]`` to ``address_q[3]`` +72.4 and to ``address_q[7]`` +73.6,
       ``link_in[32]`` to ``link_q[30]`` +74.9
     - ``shm_rd_valid`` to ``shm_q[17]`` +63.5, ``shm_q[2]`` +64.3, ``shm_q[24]`` +64.4, ``shm_q[1]`` +64.6,
       ``shm_q[13]`` +65.1
   * - cluster, hold at FF
     - ``link_in[1]`` to ``link_q[1]`` +7.9, ``link_in[13]`` +8.3, ``op_in[36]`` +8.5, ``op_in[41]`` +8.6,
       ``link_in[8]`` +8.6
     - ``op_in[11]`` to ``op_q[11]`` +4.9, ``op_in[1]`` +5.9, ``op_in[22]`` +6.2, ``op_in[6]`` +7.1,
       ``op_in[73]`` +7.5
   * - top, setup at SS
     - ``u_shm.u_wi_agu.address[1]`` to ``address[10]`` +63.0, ``s_out_ready`` to
       ``u_stream_out.free_q[4]`` +63.6 and ``read_ptr_q[1]`` +67.9, ``u_shm.u_central.bank_count[7]`` to
       ``u_shm.u_stall_ctrl.owed_q[3]`` +69.4, ``s_out_ready`` to ``read_ptr_q[3]`` +78.0
     - ``s_out_ready`` to ``u_stream_out.free_q[3]`` +109.0, ``u_shm.u_ro_agu.stride2[0]`` to
       ``row_start[10]`` +109.5, ``s_out_ready`` to ``read_ptr_q[1]`` +119.7, ``data_q[22]`` +122.1 and
       ``read_ptr_q[3]`` +122.3
   * - top, hold at FF
     - ``reg_addr[14]`` to ``u_reg_port.addr_q[14]`` +8.1, ``reg_req`` to ``req_q`` +9.5,
       ``u_core_regs.stage_q[68]``, ``[83]`` and ``[82]`` to ``u_imem`` +10.8, +11.0, +11.4
     - ``reg_req`` to ``u_reg_port.req_q`` +8.9, ``reg_wdata[2]`` +9.3, ``reg_addr[0]`` +9.6,
       ``reg_wdata[12]`` +10.4, ``u_shm.u_return.station1_data[10]`` to ``station1_data[20]`` +10.6
   * - flat, setup at SS
     - ``alu_b_sel_e[5]`` to ``alu0_q[31]`` in each of the four clusters +49.7,
       ``u_shm.u_wi_agu.address[1]`` to ``address[10]`` +53.1
     - ``rf_q[44]`` to ``alu2_q[2]`` in each of the four clusters +64.1, ``u_cluster0/rf_q[44]`` to
       ``alu2_q[25]`` +66.1
   * - flat, hold at FF
     - ``reg_addr[14]`` to ``u_reg_port.addr_q[14]`` +8.2, ``reg_req`` +9.9, ``shm_rd_addr_q[7]`` to
       ``shm_rd_addr_q[5]`` in three clusters +10.2
     - ``reg_req`` to ``u_reg_port.req_q`` +8.8, ``scan_in[7]`` to ``cluster_rst_q[3]`` +8.9,
       ``reg_wdata[2]`` +9.2, ``u_agu_shm_wr.address_q[3]`` to ``rf_wsel_e[1]`` in two clusters +9.3

The cluster lost 5.2 ps of setup against signoff-1, within the 20 ps that would call for a fix, and its worst
path moved from the ALU loop to the shared-memory read port, which now carries two small hold buffers (see
``runs/outline-54.rst``). Its worst hold at FF is on the operation port, 3.0 ps below signoff-1, and flat timing,
which sees the top's real drivers, reads 8.7 ps there or better. Across both levels the worst setup path is
now a register-file read into ``alu2_q``, 14.4 ps better than the ALU loop of signoff-1. The top gained
46 ps of setup, and its clock insertion fell by 52.6 ps.

Not checked
-----------

The DRC deck ran on 36 of the cluster's 70 windows and on 116 of the top's 580, as the command samples them.
Paths through the SRAMs rest on their typical-only views with a 10% derate, and their power on the
specification's 3 mW and 8 mW, so those figures are estimates. The top is timed with the cluster's Liberty
view, and flat timing of both levels is the project's own check. The derated spread of signoff-1 (113.5 ps at
SS) was read afterwards on the kept layouts of that run with the new reading of ``scripts/flat_timing.tcl``;
flat-timing-1 itself recorded only the spread of mid arrivals.
