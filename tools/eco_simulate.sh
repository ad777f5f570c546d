#!/usr/bin/env bash
# usage: tools/eco_simulate.sh DIR TOP FILE...
# The simulation hook of scripts/eco_nets.py --simulator: runs module TOP of the files in the simulator, with the
# cells' specify blocks off, and keeps its log in DIR/simulation.log. Exit 0 when the run ended, as the bench's own
# output then tells whether every pattern ran.
set -u
POPPY=${POPPY:-poppy}
SIM_THREADS=${SIM_THREADS:-1}
dir=$1
top=$2
shift 2
$POPPY sim -nospecify --threads "$SIM_THREADS" --top "$top" "$@" > "$dir/simulation.log" 2>&1
status=$?
[ $status = 0 ] || tail -n 20 "$dir/simulation.log"
exit $status
