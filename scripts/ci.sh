#!/bin/bash
# Cresset-OGU landing checks

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
rm -rf $out
mkdir -p $out

# Run one step and record its outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > $out/$name.log 2>&1; then
    echo passed > $out/$name.result
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo failed > $out/$name.result
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -15 $out/$name.log
  fi
}

# Make the macro views that sign-off reads
step macro_views make macro-views

# Run the function checks beside the slice flow
step slice_function signoff run signoff/ogu_slice.toml --only lock,design,bench,coverage,mutants --out $out/slice_function &
step top_function signoff run signoff/ogu_top.toml --only lock,design,bench,coverage,mutants --out $out/top_function &

# Run lock, design and bench of release 1.1 on the patched copy of the sources
step eco_src make eco-src
step slice_eco_function signoff run signoff/ogu_slice_eco.toml --only lock,design,bench --out $out/slice_eco_function &
step top_eco_function signoff run signoff/ogu_top_eco.toml --only lock,design,bench --out $out/top_eco_function &

# Run lock, design and bench of release 1.2 on its patched copy, and the
# top's of release 2.2, which has the same sources at the grade's period
step eco12_src make eco12-src
step slice_eco12_function signoff run signoff/ogu_slice_eco12.toml --only lock,design,bench --out $out/slice_eco12_function &
step top_eco12_function signoff run signoff/ogu_top_eco12.toml --only lock,design,bench --out $out/top_eco12_function &

# Run lock, design and bench of the 1.2 GHz grade on its patched copy, and
# place its slice through global placement in the fixed outline, held to the
# flow's checks and the floorplan check
step grade_src make grade-src
step slice_grade_function signoff run signoff/ogu_slice_1200.toml --only lock,design,bench --out $out/slice_grade_function &
step top_grade_function signoff run signoff/ogu_top_1200.toml --only lock,design,bench --out $out/top_grade_function &
step grade_slice_flow make grade-ci-flow THREADS=4 &
step grade22_src make grade22-src
step top_grade22_function signoff run signoff/ogu_top_1200_eco.toml --only lock,design,bench --out $out/top_grade22_function &

# Run release 1.1's RTL and the grade's side by side on every testbench run,
# every output compared in every cycle, and the same on a copy with a register added
(step grade_lockstep make grade-lockstep THREADS=4; step grade_lockstep_bad make grade-lockstep-bad THREADS=4) &

# Beside the flows, in five queues: the unit benches and their faulty RTL
# copies, and the unit benches on release 1.2; test=resets and test=bist of releases 1.0 and 1.1 at 0.833 and
# 0.910 ns with the bad copies of those runs marked for the sweep; the resets
# in four states with the RAY_ENABLE write after each (and the same with a
# register left without reset and with RAY_ENABLE never written), and the
# top's constraints on its synthesis; the top testbench on the bad RTL
# copies that the sweep's part does not run; and release 1.2's testbench on
# its own bad copies
(
  step unit make unit THREADS=2
  step unit_bad make unit-bad THREADS=2
  step eco12_unit make eco12-unit THREADS=2
) &
step bench_sweep_ci make bench-sweep-ci THREADS=4 &
(
  step reset_xcheck make reset-xcheck
  step reset_xcheck_bad make reset-xcheck-bad
  step reset_xcheck_ray_bad make reset-xcheck-ray-bad
  step top_synth make build/ogu_top/1_synth.v THREADS=2
  step top_early signoff run signoff/ogu_top.toml --early build/ogu_top/1_synth.v
) &
step bench_bad make bench-bad BENCH_BAD_SKIP_SWEPT=1 THREADS=2 &
step eco12_bench_bad make eco12-bench-bad THREADS=2 &

# Place the slice through global placement and hold it to the flow's checks
step slice_flow make ci-flow THREADS=4
step floorplan_check_bad make check-floorplan-bad THREADS=4

# Finish the slice placement, then hold its macro inputs and scan chains to their rules
step slice_place make build/ogu_slice/3_place.odb THREADS=4
step one_gate make check-one-gate THREADS=4
step one_gate_bad make check-one-gate-bad THREADS=4
step scan_shift scripts/scan_shift.sh ogu_slice
step scan_shift_bad make scan-check-bad THREADS=4

# Judge constraints and taps on the placed slice
step slice_early signoff run signoff/ogu_slice.toml --early build/ogu_slice/3_place.odb

wait

# Summarize
passed=$(grep -l passed $out/*.result | wc -l)
failed=$(grep -l failed $out/*.result | wc -l)
for result in $out/*.result; do
  echo "ci: $(basename $result .result) $(cat $result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
