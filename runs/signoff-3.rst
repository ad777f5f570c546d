signoff-3
=========

The release run of 1.1. A clean clone of commit 0a5e25c ran ``make signoff SIGNOFF_ARGS=--record`` on 15
cores: both levels from RTL to GDS, the whole sign-off of the cluster and then of the top, and
``make checks CHECK_STAGE=final``. It took 35.5 minutes. The clone then took commits eb24547 (flat timing also
fails a derated spread above the skew limit) and 447b783 (tools README), ran ``make checks CHECK_STAGE=final``
again, and built the hand-off set with ``make handoff`` (``runs/handoff-2.rst``). Neither commit changes a
layout or sign-off input. The layouts are those of top-route-14 and, for the cluster, of cluster-route-8: the
clone's final DEFs are byte for byte those of the working builds, and the cluster's is that of signoff-2. With
``SIGNOFF_ARGS=--record`` the run wrote ``runs/signoff.csv``.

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
same locked files pass (``signoff lock``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsp_cluster`` signoff-2
     - ``dsp_cluster`` signoff-3
     - ``jinghu_dsp`` signoff-2
     - ``jinghu_dsp`` signoff-3
   * - setup slack, SS ``func`` (ps)
     - 63.5
     - 63.5
     - 109.0
     - 123.7
   * - hold slack, FF (ps)
     - 4.9
     - 4.9
     - 8.9
     - 6.6
   * - clock latency, mean (ps) / skew (ps) / port skew (ps)
     - 152 / 21.7 / 9.8
     - 152 / 21.7 / 9.8
     - 416 / 25.9 / 9.0
     - 330 / 15.5 / 4.6
   * - clock slew at registers, TT (ps)
     - 33.7
     - 33.7
     - 32.1
     - 33.6
   * - power (mW) / static drop
     - 8.92 / 0.22%
     - 8.92 / 0.22%
     - 78.0 / 1.32%
     - 78.0 / 1.50%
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
   * - wire length (um)
     - 99,998
     - 99,998
     - 414,867
     - 399,128
   * - cells, all levels (sign-off)
     - 12,048
     - 12,048
     - 68,121
     - 68,121

The own checks of the final layouts:

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2
     - signoff-3
   * - cluster utilization (floorplan check)
     - 54.32%
     - 54.32%
   * - channels
     - 10.296 um
     - 10.296 um
   * - corridor (floorplan check)
     - none
     - 85 register pins at their heights, no tile shape on M4 or M5 in it
   * - SLVT share of the final layouts
     - 2.9% and 7.6%
     - 2.9% and 3.9%
   * - bank and link latency
     - 7 cycles for all 32 pairs, 2 cycles
     - 7 cycles for all 32 pairs, 2 cycles
   * - flat setup at SS / hold at FF (ps)
     - 64.1 / 8.7
     - 64.1 / 5.8
   * - clock insertion at SS / FF (ps)
     - 448.4 / 287.7
     - 366.9 / 248.6
   * - skew of mid arrivals at SS / FF (ps)
     - 24.5 / 16.6
     - 23.0 / 17.3
   * - spread from earliest early to latest late arrival at SS / FF (ps)
     - 89.4 / 56.1
     - 77.2 / 51.4

Worst paths
-----------

The top's five worst setup paths of the core clock at SS and its worst hold paths at FF, in ``func``, from the
sign-off's reports (``timing/func/<corner>/setup.rpt`` and ``hold.rpt``). The cluster's are those of
signoff-2.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2
     - signoff-3
   * - top, setup at SS
     - ``s_out_ready`` to ``u_stream_out.free_q[3]`` +109.0, ``u_shm.u_ro_agu.stride2[0]`` to
       ``row_start[10]`` +109.5, ``s_out_ready`` to ``read_ptr_q[1]`` +119.7, ``data_q[22]`` +122.1 and
       ``read_ptr_q[3]`` +122.3
     - ``u_shm.u_wi_agu.row_start[0]`` to ``row_start[9]`` +123.7, ``stride2[0]`` to ``row_start[10]``
       +149.3, ``address[1]`` to ``address[10]`` +159.3, ``u_shm.u_stall_ctrl.frozen_q`` to
       ``u_stream_out.entry_q[7][1]`` and ``[7][20]`` +161.8
   * - top, hold at FF
     - ``reg_req`` to ``u_reg_port.req_q`` +8.9, ``reg_wdata[2]`` +9.3, ``reg_addr[0]`` +9.6,
       ``reg_wdata[12]`` +10.4, ``u_shm.u_return.station1_data[10]`` to ``station1_data[20]`` +10.6
     - ``reg_addr[15]`` to ``u_reg_port.addr_q[15]`` +6.6, ``reg_wdata[23]`` +7.8, ``scan_in[4]`` to
       ``u_decompressor.op_q[30]`` +7.9, ``reg_wdata[26]`` +8.4, ``reg_wdata[2]`` +8.6

The top gained 14.7 ps of setup, and its worst path is now an address generator of the sample input port in
the spine. The register crossing, which runs from the register port in the west column to the bridge in the
spine now, has 430.5 ps left of its one-period bound. The worst hold at FF is 2.3 ps lower than in signoff-2,
on the register port's input pins again. The static drop rose from 1.32% to 1.50% of the supply (limit 2.0%).
Its worst point is at the north-east bank in both runs (8.8 and 10.5 mV on VSS), and the instruction memory
now draws its 8 mW from the spine's grid as well. Clock insertion fell by 81.5 ps, and no branch of the H-tree
carries a repair buffer.

Not checked
-----------

The DRC deck ran on 36 of the cluster's 70 windows and on 116 of the top's 580, as the command samples them.
Paths through the SRAMs rest on their typical-only views with a 10% derate, and their power on the
specification's 3 mW and 8 mW, so those figures are estimates. The top is timed with the cluster's Liberty
view, and flat timing of both levels is the project's own check.
