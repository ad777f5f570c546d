#!/usr/bin/env bash
# usage: tools/eco_prove.sh DIR LIBERTY...
# The equivalence check hook of scripts/eco_nets.py --prover. DIR/in/golden.v (the wanted functions, the reference
# and the cut, in RTL and cells) and DIR/in/candidate.v (the netlist's cut, in cells) each have a module 'proof'
# without registers whose outputs must agree for every input. gatesyn writes the golden as a reference and eqcheck
# proves the candidate against it, in DIR with the inputs in DIR/in, as eqcheck refuses links and inputs in its own
# folder. Exit 0: equal; 1: not equal; any other: no answer (a refused reference finding is 4).
set -u
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
EQCHECK_THREADS=${EQCHECK_THREADS:-1}
dir=$(realpath "$1")
shift
libs=()
for lib in "$@"; do libs+=("$(realpath "$lib")"); done
cd "$dir" || exit 5

$GATESYN ref --top proof $(printf -- '--lib %s ' "${libs[@]}") --threads 1 --findings in/ref.findings \
  -o in/ref.v in/golden.v > ref.log 2>&1 || { echo "no reference was written: $dir/ref.log"; exit 4; }
# Only names in use may be found: an x, an undriven net, a latch or any other finding could let a difference pass.
if grep -vE '^(wire|module|file|memory|box) ' in/ref.findings; then
  echo "the reference has the findings above: $dir/in/ref.findings"
  exit 4
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/candidate.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'proof'"
  echo "verilog_design2_top: 'proof'"
  echo "liberty_files: [$(printf "'%s'," "${libs[@]}" | sed 's/,$//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "threads: $EQCHECK_THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
} > job.yaml
$EQCHECK --config job.yaml > equiv.log 2>&1
status=$?
grep -E 'Verdict|diagnosis: points' equiv.log
exit $status
