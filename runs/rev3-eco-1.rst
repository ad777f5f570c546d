rev3-eco-1
==========

Revision 3 of the row product, ``eco/clip_flag``: the clip flag of every cluster and its read at 0x270, built
from spare cells on revision 2's routed databases (``build/<level>/eco/5_route.odb``) by ``make eco-rev3`` in the
working tree, into ``build/<level>/rev3``. The lists are ``eco/clip_flag/dsp_cluster.changes`` (55 changes)
and ``eco/clip_flag/jinghu_dsp.changes`` (12 changes). The sign-off of the result is rev3-signoff-1.

The change
----------

Synthesis kept no net for an ALU's clamp select, so each clip register rebuilds it from the adder's
``sum[32]`` and ``sum[31]`` (an XOR2 gives the overflow's complement) and the saturating select, ANDed with
the net that drives the ALU's clock-gate ``ENA`` (a NAND2), and a NOR2 of the two drives the flop's ``D``. The
nets were found by random simulation of the routed netlist against the RTL's functions of its registers and
proved by SAT (``scripts/clip_flag_nets.sh``).

.. list-table:: Spares used in each cluster
   :header-rows: 1

   * - group, place (um)
     - cells used
     - builds
     - farthest pin it reaches (um)
   * - ``spare_01`` (41.5, 10.1)
     - XOR2, NAND2, NOR2, DFF
     - ``clip_q[0]`` of ALU 0
     - 11.0 to the adder, 57.1 to the clock-gate enable's driver, 49.3 along ``clknet_leaf_14_clk``
   * - ``spare_04`` (40.1, 27.9)
     - XOR2, NAND2, NOR2, DFF
     - ``clip_q[1]`` of ALU 1
     - 9.2 to the adder, 38.3 to the enable's driver, 37.0 along ``clknet_leaf_16_clk``
   * - ``spare_05`` (57.6, 27.7)
     - XOR2, NAND2, NOR2, DFF
     - ``clip_q[2]`` of ALU 2
     - 5.9 to the adder, 23.2 to the enable's driver, 21.4 along ``clknet_leaf_16_clk``
   * - ``spare_08`` (57.6, 45.5)
     - 2 NAND2, NOR2, AOI21, DFF
     - the flag with its synchronous reset, and half of the 0x270 decode (``addr_q[2:0]``, the running read)
     - 27.2 to the decode nets, 17.9 to the reset net
   * - ``spare_11`` (55.6, 63.3)
     - INV, 2 NAND2, 2 NOR2, AOI21, OAI21
     - the rest of the 0x270 decode, the flag held unless read, the read term into ``cfg_rdata[0]``'s ``D``
     - 19.6 to the address register nets, 3.3 to ``cfg_rdata[0]``

That is 20 gates and 4 flops in five groups of each cluster (24 of 195 spare gates and flops, 171 left). The
ALU clip registers use the group nearest to each ALU's adder bits. The configuration port has ``spare_11``
beside it, whose two NAND2s ran out, so the NAND2 of ``addr_q[2:0] == 0`` with the running read is
``spare_08``'s, 18 um south; the next groups there are ``spare_10``, about 15 um west, and ``spare_14``, about
18 um north. At the top, ``spare_19`` (121.5, 111.6), 13 um from the core registers' decode,
gives 2 NAND2, INV and OAI21 for 0x270 in the configuration-register decode (its two loads, the transfer start
and the write protection, move to the OAI21), and the two pins that revision 2 moved for ``ID`` bit 0 go back
to their base drivers (5 of 468 spare gates and flops used with revision 2's XOR2, 463 left). The next groups
from the decode are ``spare_23`` at 22.5 um and ``spare_18`` at 26.6 um. The setup into the core registers'
``state_q[0]`` falls from +359.3 to +284.6 ps in the flow.

The nets were found with ``scripts/clip_flag_nets.sh`` (``scripts/eco_nets.py``), which cuts the netlist at
its flops and macros, simulates 4,096 random patterns against Verilog functions of the registers
(``scripts/clip_flag_targets/``), lists the nets that equal a wanted function or an AND of address literals
true at 0x270, and proves each chosen net by SAT. On the trial netlists it passed end to end in 60 minutes: the
20 tapped nets of the cluster and the 5 of the top, the 5 new ``D`` functions of the cluster, the other flops
unchanged, the top's core registers acting on 0x270 as revision 2's act on 0x260, and its 4 bad cases failing.
No net equals ``take_limit``. The 17 ps lost on the path into ``alu0_q[31]`` come from tapping ``sum[31]``, a
one-load AO21 output and the only net that carries it; a form with the true ``sum[32]`` and an AOI21 was worse
(+23.2 ps in the trial).

The stage
---------

::

    ECO clip_flag of dsp_cluster
    rerouted: 57 nets (_01803_ _03909_ ... clknet_leaf_14_clk clknet_leaf_15_clk clknet_leaf_16_clk ...)
    rerouted by the router beyond the changes: 1 nets (net333)
    routing violations: 0, database build/dsp_cluster/rev3/5_route.odb
    changed nets, worst max path at SS: slack 23.8 ps from alu_b_sel_e[5]$_DFF_P_/QN to alu0_q[31]$_DFF_P_/D
    changed nets, worst min path at FF: slack 28.2 ps from u_cfg.addr_q[5]$_DFF_P_/QN to u_hist.u_macro/addr_in[5]
    ECO PASS
    abstract build/dsp_cluster/rev3/views/dsp_cluster.lef: the base's, byte for byte (sha256 113a9cc934658181)
    ECO clip_flag of jinghu_dsp
    rerouted: 14 nets (_05074_ _10886_ _17937_ _20107_ _20110_ _20113_ eco_spare_19_* net1191 net13130 ...)
    rerouted by the router beyond the changes: none
    routing violations: 0, database build/jinghu_dsp/rev3/5_route.odb
    changed nets, worst max path at SS: slack 189.1 ps from u_reg_bridge.addr_q[4]$_DFFE_PP_/QN to u_core_regs.result_q[14]$_SDFFE_PP0P_/D
    ECO PASS

Both levels, with finishing, GDS and the cluster's views at SS, TT and FF, took about two minutes. The
cluster's Liberty tables move by hundredths of a ps (the leaves' added load), and its abstract is the base's.

Timing before and after
-----------------------

From ``scripts/eco_timing.tcl`` on revision 2's and revision 3's routed cluster with the flow's extraction,
and from the finishing stage's report:

.. list-table::
   :header-rows: 1

   * - figure (cluster, flow)
     - revision 2
     - revision 3
   * - ALU loop, ``alu*_q`` to ``alu*_q``, setup at SS
     - +44.3 ps
     - +43.7 ps
   * - worst setup at SS (operand select into ``alu0_q[31]`` through the tapped adder bits)
     - +41.3 ps
     - +23.8 ps
   * - hold at FF, worst
     - +7.0 ps
     - +5.2 ps
   * - clip registers ``D``, setup at SS / hold at FF
     - (no such register)
     - ALU 0 +75.8 / +44.5, ALU 1 +193.8 / +41.2, ALU 2 +164.6 / +46.4 ps
   * - flag ``D``, setup at SS / hold at FF
     - (no such register)
     - +525.0 / +36.3 ps
   * - ``cfg_rdata[0]`` ``D``, setup at SS / hold at FF
     - +148.5 / +45.6 ps
     - +88.2 / +46.5 ps
   * - ``clknet_leaf_14_clk``: sinks, slew at SS
     - 62, 45.2 ps
     - 63, 54.2 ps
   * - ``clknet_leaf_15_clk``
     - 49, 36.8 ps
     - 50, 37.3 ps
   * - ``clknet_leaf_16_clk``
     - 58, 41.9 ps
     - 60, 47.1 ps
   * - routing rule of those leaves
     - default
     - default
   * - register clock arrivals at SS, earliest / latest
     - 153.6 / 179.3 ps
     - 153.9 / 179.3 ps

The sign-off reads the cluster's setup at +43.3 ps (SS) and hold at +7.1 ps (FF) against +50.1 and +8.9 ps
for revision 2 (rev3-signoff-1, signoff-4), and the worst clock slew at TT, 40.9 ps at
``spare_01_dffasrhqn_2/CLK``, is under its 60 ps.

The first build
---------------

The first build took the lists as the nets were first chosen, with the clip registers of ALU 0 and ALU 1 on
``clknet_leaf_7_clk``, the leaf nearest to them, which drives nine of the ALUs' clock gates. The sign-off
passed at both levels, but the project's flat timing failed at SS: the two flops arrived about 35 ps before
every other register of the tile, at 278.7 ps, and stretched the spread of mean arrivals from 39.1 to 73.7 ps
and the derated spread to 120.8 ps, over 100 ps. Both flops moved to the nearest leaves that clock registers,
``clknet_leaf_14_clk`` and ``clknet_leaf_16_clk``, and the flat spread came back to 38.8 ps (90.6 ps derated).
The clock wire to ALU 0's flop is about 35 um long, which is why leaf 14's slew rose by 9 ps.

Not checked
-----------

The spare cells' own timing arcs are the kit's RVT cells as placed in release 1.2, so nothing was sized. The
ECO stage's retry on a pin without access (DRT-1231) was not met.
