eco-1
=====

The first metal-only ECO, ``eco/layout_revision``: ``ID`` reads 0x4A480002, its low byte the layout revision.
The change list was applied by ``make eco`` to the routed base of base-4 (commit d431ffc) in the working tree,
and the sign-off's logic and frozen checks ran on the result. The whole sign-off of the ECO'd layouts is the
release run signoff-4.

The change
----------

The design patch changes ``ID_VALUE`` in ``rtl/reg_port.sv``, the bench's expected ``ID`` and the reference
model. Synthesis had folded the constant into the read multiplexer of ``rdata_q``, in the ``reg_clk``
domain:

* Bit 0 (1 to 0) is an AO332 whose address-0 term is now held low by ``spare_02_tielo_1``, and whose
  PORT_STATUS term takes ``addr_q[0]`` high as a third input, so it still fires at address 1 alone.
* Bit 1 (0 to 1) needs a gate. The PORT_STATUS and SCRATCH terms of bit 1 leave an AO32 (``_17695_``), and
  the ID select (``_17771_``: address 0, idle, a read, out of reset) already exists for the set bits of
  0x4A48. ``spare_02_xor2_1`` takes both and drives the two inputs of the next gate that the AO32 drove.
  The select never meets the other terms, so the XOR acts as an OR.

Six connections, one spare gate and one tie, all in group ``spare_02`` in the west column, 15.4 um on average
from ``rdata_q[0]`` and ``rdata_q[1]``. Before layout, the change applied to the synthesized base proved
equal to the patched RTL, and register by register to its synthesis, in the equivalence checker; the base
without it failed at ``reg_rdata[0]``.

The stage
---------

::

    move _32519_/A3 (line 3): _05074_ -> _10886_
    move _32519_/B2 (line 4): net1191 -> spare_02_tie_low
    connect spare_02_xor2_1/A (line 9): spare_02_tie_low -> _17695_
    connect spare_02_xor2_1/B (line 10): spare_02_tie_low -> _17771_
    move _32539_/A2 (line 11): _17695_ -> eco_spare_02_xor2_1_Y
    move _32539_/A3 (line 12): _17695_ -> eco_spare_02_xor2_1_Y
    rerouted: 7 nets (_05074_ _10886_ _17695_ _17771_ eco_spare_02_xor2_1_Y net1191 spare_02_tie_low)
    rerouted by the router beyond the changes: 1 nets (_17676_)
    routing violations: 0, database build/jinghu_dsp/eco/5_route.odb
    changed nets, worst max path at SS: slack 4307.1 ps from u_reg_rst_sync.q$_DFF_PN0_/QN to u_reg_port.rdata_q[1]$_DFFE_PP_/D
    changed nets, worst min path at FF: slack 32.8 ps from u_reg_port.addr_q[0]$_DFF_P_/QN to u_reg_port.rdata_q[3]$_DFFE_PP_/SI
    ECO PASS

The stage and the finishing after it took under a minute at the top. The cluster's change list holds no
change, so its stage copied the base, and its final DEF and netlist are the base's byte for byte.

The worst paths through the touched nets are the reset into ``rdata_q[1]``, with 4.3 ns of setup slack in the
5 ns ``reg_clk`` period, and a scan shift from ``addr_q[0]`` with 32.8 ps of hold.

Sign-off's logic and frozen checks
----------------------------------

``signoff run signoff/jinghu_dsp-eco.toml --only frozen,size,structure,equiv,rtl``:

::

    PASS  equiv        6 of 6 items passed
            pass registers: 5109 of 5109 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed
            pass registers: 5109 of 5109 registers' next states proved equal to the RTL
    PASS  frozen       4 of 4 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8

The cluster's ``frozen`` (every kind, against its routed base before fill) passed with 0 changes and 0 nets
rerouted.

The synthesis of the patched RTL, the reference of ``equiv``, came out with 20,442 logic cells against the
base's 19,893: the one changed constant led the synthesis to other choices across the top. It serves only as
the reference, since the layout is the base's.
