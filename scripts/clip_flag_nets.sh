#!/usr/bin/env bash
# usage: scripts/clip_flag_nets.sh CLUSTER_NETLIST TOP_NETLIST WORK
# Lists and proves the nets that eco/clip_flag taps in revision 2's netlists, and proves what the ECO'd netlists
# compute. Every proof must pass and every bad case must fail. The patterns run in the simulator through the hook
# tools/eco_simulate.sh and the proofs are equivalence checks through tools/eco_prove.sh; ECO_SIMULATOR and
# ECO_PROVER name other hooks, and where one is empty eco_nets.py simulates an AIG of the design or proves by SAT.
set -u
cluster=$1
top=$2
work=$3
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
simulator=${ECO_SIMULATOR-tools/eco_simulate.sh}
prover=${ECO_PROVER-tools/eco_prove.sh}
status=0

run() {
  local name=$1
  shift
  echo "== $name"
  python3 scripts/eco_nets.py --lib-dir "$libs" --work "$work/$name" \
    ${simulator:+--simulator "$simulator" --models "$models"} ${prover:+--prover "$prover"} "$@"
}

expect_pass() {
  run "$@" || { echo "FAIL: $1 was not proved"; status=1; }
}

expect_fail() {
  if run "$@"; then
    echo "FAIL: $1 was proved, but must fail"
    status=1
  else
    echo "$1 fails as it must"
  fi
}

# CLUSTER
spares="--register clip_q[0]=spare_01_dffasrhqn_2 --register clip_q[1]=spare_04_dffasrhqn_1
  --register clip_q[2]=spare_05_dffasrhqn_1 --register clip_flag_q=spare_08_dffasrhqn_1"
on_cluster="--top dsp_cluster --targets scripts/clip_flag_targets/dsp_cluster.v $spares"

run cluster_candidates --netlist build/dsp_cluster/eco/6_final.v $on_cluster --bias u_cfg.addr_q=0x270 \
  --cubes u_cfg.addr_q=0x270,u_cfg.finish_q=1,u_cfg.we_q=0,rst_q=1 || status=1

expect_pass cluster_taps --netlist build/dsp_cluster/eco/6_final.v $on_cluster \
  --prove _06554_=~sum32_0 --prove _07125_=sum31_0 --prove _06457_=saturating0 --prove _03983_=enable0 \
  --prove _05408_=~sum32_1 --prove _05435_=sum31_1 --prove _05124_=saturating1 --prove _03982_=enable1 \
  --prove _07533_=~sum32_2 --prove _07537_=sum31_2 --prove _07538_=saturating2 --prove _03984_=enable2 \
  --prove net233=a4 --prove net231=not_a3 --prove _01803_=not_a5 --prove net239=a6 --prove _03909_=addr_11_7 \
  --prove _04401_=addr_2_0 --prove _03912_=read_running --prove net823=reset

expect_pass cluster_new_registers --netlist "$cluster" $on_cluster \
  --prove eco_spare_01_nor2_1_Y=clip_q0_d --prove eco_spare_04_nor2_1_Y=clip_q1_d \
  --prove eco_spare_05_nor2_1_Y=clip_q2_d --prove eco_spare_08_aoi21_1_Y=clip_flag_d \
  --prove eco_spare_11_oai21_1_Y=cfg_rdata0_d

expect_pass cluster_unchanged --netlist "$cluster" $on_cluster --reference build/dsp_cluster/eco/6_final.v \
  --same '^(?!spare_|u_cfg\.cfg_rdata\[0\]\$)'

# TOP
on_top="--top jinghu_dsp --targets scripts/clip_flag_targets/jinghu_dsp.v"

run top_candidates --netlist build/jinghu_dsp/eco/6_final.v $on_top --cone '^u_core_regs\.' \
  --bias u_reg_bridge.addr_q=0x4270 \
  --cubes u_reg_bridge.addr_q=0x4270,u_reg_bridge.we_q=0,u_core_regs.stopped_q=1 || status=1

expect_pass top_taps --netlist build/jinghu_dsp/eco/6_final.v $on_top --cone '^u_core_regs\.' \
  --prove _20110_=cluster_low --prove _17937_=addr_5_0 --prove _20107_=addr_9_6 --prove net13130=not_a8 \
  --prove _20114_=cfg_any

# The patched core registers act on 0x270 as revision 2's act on 0x260. shm_reg_rdata_q only samples another
# block's read data, which differs between those addresses, so it is held to revision 2 as it is.
expect_pass top_core_registers --netlist "$top" $on_top --cone '^u_core_regs\.' \
  --reference build/jinghu_dsp/eco/6_final.v --same '^u_core_regs\.(?!shm_reg_rdata_q)' \
  --substitute _00637_=addr4_qn_reference

expect_pass top_unchanged --netlist "$top" $on_top --cone '^(?!u_core_regs\.(?!shm_reg_rdata_q)|u_reg_port\.rdata_q\[0\])' \
  --reference build/jinghu_dsp/eco/6_final.v --same '^(?!u_core_regs\.(?!shm_reg_rdata_q)|u_reg_port\.rdata_q\[0\])'

# ID bit 0 reads as in the base layout, bit 1 as in revision 2 (above).
expect_pass top_id_bit0 --netlist "$top" $on_top --cone '^u_reg_port\.rdata_q\[0\]' \
  --reference build/jinghu_dsp/backend/6_final.v --same '^u_reg_port\.rdata_q\[0\]'

# BAD CASES
expect_fail bad_polarity --netlist build/dsp_cluster/eco/6_final.v $on_cluster --prove _01803_=a6
expect_fail bad_cluster_read --netlist "$cluster" $on_cluster --reference build/dsp_cluster/eco/6_final.v \
  --same '^u_cfg\.cfg_rdata\[0\]\$'
expect_fail bad_core_registers --netlist "$top" $on_top --cone '^u_core_regs\.' \
  --reference build/jinghu_dsp/eco/6_final.v --same '^u_core_regs\.(?!shm_reg_rdata_q)'
expect_fail bad_id_bit1 --netlist "$top" $on_top --cone '^u_reg_port\.rdata_q\[1\]' \
  --reference build/jinghu_dsp/backend/6_final.v --same '^u_reg_port\.rdata_q\[1\]'

echo "$([ $status = 0 ] && echo PASS || echo FAIL): the nets of eco/clip_flag"
exit $status
