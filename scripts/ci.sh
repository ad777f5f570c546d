#!/usr/bin/env bash
# Runs each check of a landing in turn and keeps going after a failure, so that one run shows every miss.
set -u
cd "$(dirname "$0")/.."
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; last lines of $log/$name.log:"
        tail -n 25 "$log/$name.log" | sed 's/^/   /'
    fi
}

# MODEL
step model python3 -m pytest -q model/tests

# FUNCTION
# The row product's sources are the frozen RTL with the clip flag's patch, in build/src.
step sources make sources
step bench_dsp_cluster signoff run signoff/dsp_cluster.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_dsp_cluster
step bench_jinghu_dsp signoff run signoff/jinghu_dsp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff_jinghu_dsp

# CLUSTER THROUGH PLACEMENT
step place_dsp_cluster make place-dsp_cluster
step floorplan_dsp_cluster make check-floorplan-dsp_cluster
step floorplan_bad make check-floorplan-bad
step spares_dsp_cluster make check-spares-dsp_cluster
step spares_bad make check-spares-bad
step spares_used_bad make check-spares-used-bad
step place_checks_bad make check-place-bad
step congestion_bad make check-congestion-parse-bad
step equiv_dsp_cluster make equiv-dsp_cluster NETLIST_dsp_cluster=build/dsp_cluster/layout/3_place.v

# EARLY SIGN-OFF
# The top is synthesized against the routed cluster's timing view, so its synthesis routes the cluster.
step early_dsp_cluster signoff run signoff/dsp_cluster.toml --early build/dsp_cluster/layout/3_place.def --out build/ci/early_dsp_cluster
step synth_jinghu_dsp make synth-jinghu_dsp
step early_jinghu_dsp signoff run signoff/jinghu_dsp.toml --early build/jinghu_dsp/synth/jinghu_dsp.v --out build/ci/early_jinghu_dsp

# TOP THROUGH PLACEMENT
# The floorplan check holds the top's macros, pins on their tracks, channels, chains and the corridor.
step place_jinghu_dsp make place-jinghu_dsp
step floorplan_jinghu_dsp make check-floorplan-jinghu_dsp
step corridor_bad make check-corridor-bad
step spares_jinghu_dsp make check-spares-jinghu_dsp

# 1.0 GHZ GRADE
# The grade's cluster through placement at 1000 ps, with the ALU loop's threshold policy, and its floorplan
# and spares held to the same targets; the grades' comparison table fails on bad inputs.
step place_dsp_cluster_1ghz make VARIANT=1ghz place-dsp_cluster
step floorplan_dsp_cluster_1ghz make VARIANT=1ghz check-floorplan-dsp_cluster
step spares_dsp_cluster_1ghz make VARIANT=1ghz check-spares-dsp_cluster
step early_dsp_cluster_1ghz bash -c 'make VARIANT=1ghz grade-designs && signoff run signoff/dsp_cluster-1ghz.toml --early build/1ghz/dsp_cluster/layout/3_place.def --out build/ci/early_dsp_cluster_1ghz'
step grade_figures_bad make check-grade-figures-bad

# COLUMN DERIVATIVE
# The column cluster's floorplan checked on its power grid stage, before placement, since CI does not place the
# derivative: the targets that a floorplan fixes, without the chains and the cells that placement makes. The bad
# cases of the column derivative's floorplan (placed and before placement), spare and seam checks, which are
# complete as committed.
step floorplan_early_dsp_cluster_col make VARIANT=col check-floorplan-early-dsp_cluster
step floorplan_early_bad make check-floorplan-early-bad
step floorplan_col_bad make check-floorplan-col-bad
step spares_col_bad make check-spares-col-bad
step seam_col_bad make VARIANT=col check-seam-bad
step seam_mixed_bad make VARIANT=par check-seam-mixed-bad

# ROW PRODUCT'S OWN BAD CASE
# The reset check's read of a CLIP register without reset must fail.
step reset_x_clip_bad make check-reset-x-clip-bad

# PARITY DERIVATIVE
# The derivative's constraints and sign-off includes are as their scripts write them from the row product's. Its
# patched sources pass its bench at both levels (lock, design and bench of signoff/<level>-par.toml), so the
# parity function's tests run on every landing beside the row product's. Its cluster goes through placement in
# its own outline, with its floorplan and spares held to their targets and its constraints and taps checked
# early.
step par_files bash -c 'make VARIANT=par variant-files && git diff --exit-code -- constraints/par signoff/dsp_cluster.par.*.toml signoff/jinghu_dsp.par.*.toml'
step par_bench_dsp_cluster bash -c 'make VARIANT=par sources && signoff run signoff/dsp_cluster-par.toml --only lock,design,bench -j 8 --out build/ci/signoff_dsp_cluster-par'
step par_bench_jinghu_dsp bash -c 'make VARIANT=par sources && signoff run signoff/jinghu_dsp-par.toml --only lock,design,bench -j 8 --out build/ci/signoff_jinghu_dsp-par'
step place_dsp_cluster_par make VARIANT=par place-dsp_cluster
step floorplan_dsp_cluster_par make VARIANT=par check-floorplan-dsp_cluster
step spares_dsp_cluster_par make VARIANT=par check-spares-dsp_cluster
step early_dsp_cluster_par signoff run signoff/dsp_cluster-par.toml --early build/par/dsp_cluster/layout/3_place.def --out build/ci/early_dsp_cluster_par

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
