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

# Run a step in a slot of a queue once enough memory is free. Each
# Verilator build compiles C++ files of about 3 GB each, and the machine has
# 47 GB with no swap: with every step started at once the kernel thrashed, and
# testbench runs timed out. So sign-off runs take one of CI_SIGN_SLOTS slots
# (about 6 cores and up to 8 GB each while they compile), testbench and flow
# steps one of CI_WORK_SLOTS slots, and a step starts only with CI_FREE_GB of
# memory available.
sign_slots=${CI_SIGN_SLOTS:-2}
work_slots=${CI_WORK_SLOTS:-4}
free_gb=${CI_FREE_GB:-12}
available_gb() {
  awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo
}
qstep() {
  local queue=$1
  shift
  local slots=$sign_slots
  [ "$queue" = work ] && slots=$work_slots
  local slot fd rc
  while :; do
    for slot in $(seq 1 $slots); do
      exec {fd}> $out/.slot.$queue.$slot
      if flock -n $fd; then
        while [ "$(available_gb)" -lt "$free_gb" ]; do
          sleep 5
        done
        step "$@"
        rc=$?
        flock -u $fd
        exec {fd}>&-
        return $rc
      fi
      exec {fd}>&-
    done
    sleep 5
  done
}

# Record the least memory available while CI runs
(
  while :; do
    echo "$(date +%s) $(available_gb)" >> $out/memory.log
    sleep 10
  done
) &
sampler=$!

# Make the macro views that sign-off reads, and the patched copies of the
# sources of releases 1.1, 1.2, the grade and release 2.2
step macro_views make macro-views
step eco_src make eco-src
step eco12_src make eco12-src
step grade_src make grade-src
step grade22_src make grade22-src

# The longest testbench steps first: release 1.0's and 1.1's test=resets and
# test=bist at 0.833 and 0.910 ns with the bad copies of those runs marked for
# the sweep; the top testbench on the bad RTL copies that the sweep's part does
# not run; and release 1.2's testbench on its own bad copies
qstep work bench_sweep_ci make bench-sweep-ci THREADS=4 &
qstep work bench_bad make bench-bad BENCH_BAD_SKIP_SWEPT=1 THREADS=2 &
qstep work eco12_bench_bad make eco12-bench-bad THREADS=2 &

# The function checks of each release: with coverage and mutants on release
# 1.0, and lock, design and bench on releases 1.1, 1.2, the grade and 2.2's top
# (which has release 1.2's sources at the grade's period)
qstep sign slice_function signoff run signoff/ogu_slice.toml --only lock,design,bench,coverage,mutants --out $out/slice_function &
qstep sign top_function signoff run signoff/ogu_top.toml --only lock,design,bench,coverage,mutants --out $out/top_function &
sleep 1
qstep sign slice_eco_function signoff run signoff/ogu_slice_eco.toml --only lock,design,bench --out $out/slice_eco_function &
qstep sign top_eco_function signoff run signoff/ogu_top_eco.toml --only lock,design,bench --out $out/top_eco_function &
qstep sign slice_eco12_function signoff run signoff/ogu_slice_eco12.toml --only lock,design,bench --out $out/slice_eco12_function &
qstep sign top_eco12_function signoff run signoff/ogu_top_eco12.toml --only lock,design,bench --out $out/top_eco12_function &
qstep sign slice_grade_function signoff run signoff/ogu_slice_1200.toml --only lock,design,bench --out $out/slice_grade_function &
qstep sign top_grade_function signoff run signoff/ogu_top_1200.toml --only lock,design,bench --out $out/top_grade_function &
qstep sign top_grade22_function signoff run signoff/ogu_top_1200_eco.toml --only lock,design,bench --out $out/top_grade22_function &

# Release 1.1's RTL and the grade's side by side on every testbench run, every
# output compared in every cycle, and the same on a copy with a register added;
# the unit benches and their faulty RTL copies, and the unit benches on release
# 1.2; the resets in four states with the RAY_ENABLE write after each (and the
# same with a register left without reset and with RAY_ENABLE never written),
# and the top's constraints on its synthesis
(
  qstep work grade_lockstep make grade-lockstep THREADS=4
  qstep work grade_lockstep_bad make grade-lockstep-bad THREADS=4
) &
(
  qstep work unit make unit THREADS=2
  qstep work unit_bad make unit-bad THREADS=2
  qstep work eco12_unit make eco12-unit THREADS=2
) &
(
  qstep work reset_xcheck make reset-xcheck
  qstep work reset_xcheck_bad make reset-xcheck-bad
  qstep work reset_xcheck_ray_bad make reset-xcheck-ray-bad
  qstep work top_synth make build/ogu_top/1_synth.v THREADS=2
  qstep work top_early signoff run signoff/ogu_top.toml --early build/ogu_top/1_synth.v
) &

# Place the grade's slice through global placement in the fixed outline, held
# to the flow's checks and the floorplan check, in a queue of its own
step grade_slice_flow make grade-ci-flow THREADS=4 &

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

# The whole-die check of gaps at short edges and bends, on its drawn good and
# bad cases
step layout_gaps_bad make layout-gaps-bad

wait $(jobs -p | grep -vx $sampler)
kill $sampler
echo "ci: least memory available: $(sort -k2 -n $out/memory.log | head -1 | cut -d' ' -f2) GB"

# Summarize
passed=$(grep -l passed $out/*.result | wc -l)
failed=$(grep -l failed $out/*.result | wc -l)
for result in $out/*.result; do
  echo "ci: $(basename $result .result) $(cat $result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
