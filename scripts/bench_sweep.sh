#!/bin/bash
# Testbench period sweep

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=${SWEEP_OUT:-build/bench_sweep}
threads=${THREADS:-4}
periods=${SWEEP_PERIODS:-0.800 0.833 0.870 0.909 0.910 0.950 1.000}
seeds=${SWEEP_SEEDS:-1 2 3 4 5 6 7 8 9 10}
run_seconds=${SWEEP_RUN_SECONDS:-600}

# Releases as name:root, each root holding rtl, tb, model and tests
releases=${SWEEP_RELEASES:-1.0:. 1.1:build/eco/src}

# Tests to run (all of design.json's when empty), and bad copies to run
# instead of each root's own cases that carry a "# sweep: yes" line
tests=${SWEEP_TESTS:-}
bad_cases=${SWEEP_BAD_CASES:-}
start=$SECONDS

fail() {
  echo "sweep: FAIL $*"
  exit 1
}

# Check tools and sources
for tool in verilator python3 timeout make; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || \
  fail "no RTL files in design.json"
for release in $releases; do
  root=${release#*:}
  for file in tb/ogu_tb.sv tb/ogu_tb_pkg.sv model/ogu_ref_pkg.sv model/fakeregfile_128x64.sv \
      model/fakeregfile_64x64.sv tests/xsim/kit_cells.sv $files; do
    [ -f "$root/$file" ] || fail "$root/$file is missing"
  done
done

rm -rf "$out"
mkdir -p "$out/build" "$out/runs"

# List the runs of design.json. A run that names a seed draws at random, so
# it is repeated under every sweep seed; the other runs draw nothing.
python3 - "$seeds" "$tests" > "$out/runs.txt" <<'EOF' || fail "the runs of design.json could not be listed"
import json
import re
import sys
seeds = sys.argv[1].split()
wanted = sys.argv[2].split()
seen = []
for arguments in json.load(open("design.json"))["bench"]["plusargs"]:
    test = re.search(r"\+test=(\S+)", arguments).group(1)
    if test in seen or (wanted and test not in wanted):
        continue
    seen.append(test)
    if "+seed=" in arguments:
        plain = re.sub(r"\s*\+seed=\S+", "", arguments)
        for seed in seeds:
            print(f"{test} seed {seed}\t{plain} +seed={seed}")
    else:
        print(f"{test}\t{arguments}")
missing = [test for test in wanted if test not in seen]
if missing:
    sys.exit(f"no run of {' '.join(missing)} in design.json")
EOF
[ -s "$out/runs.txt" ] || fail "no runs to sweep"

# Build one testbench. The main process is one function of about 20 MB of
# C++, which takes half an hour at -O2, so only that file is compiled at -O0
# and the RTL at -O2. The -O0 file then includes the slow header, whose
# precompiled copy is built at -O0 too.
build_one() {
  local label=$1
  local root=$2
  local dest=$3
  local jobs=$4
  local build_start=$SECONDS
  local big
  mkdir -p "$dest"
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ogu_tb \
    --output-groups "$threads" --output-split-cfuncs 1000 \
    "$root/tb/ogu_tb_pkg.sv" "$root/model/ogu_ref_pkg.sv" "$root/tests/xsim/kit_cells.sv" \
    "$root/model/fakeregfile_128x64.sv" "$root/model/fakeregfile_64x64.sv" $(printf "$root/%s " $files) \
    "$root/tb/ogu_tb.sv" -o bench --Mdir "$dest/obj" > "$dest/build.log" 2>&1 || \
    { tail -5 "$dest/build.log"; echo "sweep: build of $label FAILED in verilator"; return 1; }

  big=$(ls -S "$dest"/obj/Vogu_tb___024root__[0-9]*.cpp | grep -v Slow | head -1)
  big=$(basename "$big" .cpp)
  grep -qE "^\s+$big \\\\?$" "$dest/obj/Vogu_tb_classes.mk" || \
    { echo "sweep: build of $label FAILED, the main process file $big is not a fast class"; return 1; }
  local options=(OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2)
  make -s -C "$dest/obj" -f Vogu_tb.mk -j "$jobs" "${options[@]}" Vogu_tb__pch.h.fast.gch Vogu_tb__pch.h.slow.gch \
    >> "$dest/build.log" 2>&1 && \
  make -s -C "$dest/obj" -f Vogu_tb.mk -j "$jobs" "${options[@]}" --eval "$big.o: override OPT_FAST = -O0" \
    --eval "$big.o: VK_PCH_I_FAST = \$(VK_PCH_I_SLOW)" >> "$dest/build.log" 2>&1 || \
    { tail -5 "$dest/build.log"; echo "sweep: build of $label FAILED in the C++ compile"; return 1; }
  echo "sweep: built $label in $((SECONDS - build_start)) s"
}

# Copy a root with one bad case applied
bad_copy() {
  local case=$1
  local root=$2
  local dest=$3
  local file
  file=$(sed -n 's/^# file: *//p' "$case")
  [ -n "$file" ] && [ -f "$root/$file" ] || { echo "sweep: $case names no file of $root"; return 1; }
  mkdir -p "$dest/src/tests"
  cp -r "$root/rtl" "$root/tb" "$root/model" "$dest/src/"
  cp -r "$root/tests/xsim" "$dest/src/tests/"
  sed -f "$case" "$root/$file" > "$dest/src/$file" || { echo "sweep: $case could not be applied"; return 1; }
  cmp -s "$root/$file" "$dest/src/$file" && { echo "sweep: $case changes nothing in $root/$file"; return 1; }
  return 0
}

# List the builds and the runs of each: every release's own bench, and its
# bad copies, each run at every period and required to fail with its text
: > "$out/builds.txt"
: > "$out/jobs.txt"
for release in $releases; do
  name=${release%%:*}
  root=${release#*:}
  echo -e "$name\t$root\t$out/build/$name" >> "$out/builds.txt"
  for period in $periods; do
    period=$(printf "%.3f" "$period")
    while IFS=$'\t' read -r row arguments; do
      echo -e "run\t$name\t$row\t$period\t$arguments\t$out/build/$name/obj/bench\t" >> "$out/jobs.txt"
    done < "$out/runs.txt"
  done

  # With the tests named and no bad copies given, only the marked copies whose
  # run is one of those tests
  cases=$bad_cases
  if [ -z "$cases" ]; then
    for case in $(grep -lx "# sweep: yes" "$root"/tests/cases/bench_*_bad.sed 2>/dev/null); do
      test=$(sed -n 's/^# run: *+test=\([^ ]*\).*/\1/p' "$case")
      [ -n "$test" ] || fail "bad case $case names no test in its run line"
      if [ -z "$tests" ] || [[ " $tests " == *" $test "* ]]; then
        cases="$cases $case"
      fi
    done
    [ -n "$cases" ] || fail "no bad case marked for the sweep in $root/tests/cases"
  fi
  for case in $cases; do
    [ -f "$case" ] || fail "bad case $case is missing"
    label=$name/$(basename "$case" .sed)
    arguments=$(sed -n 's/^# run: *//p' "$case")
    expect=$(sed -n 's/^# expect: *//p' "$case")
    [ -n "$arguments" ] && [ -n "$expect" ] || fail "bad case $case lacks a run or expect line"
    dest=$out/build/$name/$(basename "$case" .sed)
    bad_copy "$case" "$root" "$dest" || fail "bad case $case on release $name"
    echo -e "$label\t$dest/src\t$dest" >> "$out/builds.txt"
    for period in $periods; do
      period=$(printf "%.3f" "$period")
      echo -e "bad\t$name\t$(basename "$case" .sed) ($arguments)\t$period\t$arguments\t$dest/obj/bench\t$expect" \
        >> "$out/jobs.txt"
    done
  done
done

# Build up to THREADS at a time, sharing the threads among them. The -O0 file
# takes most of a build on one thread, so builds gain more from running side
# by side than from more compile jobs each.
build_count=$(wc -l < "$out/builds.txt")
builds_at_once=$(( build_count < threads ? build_count : threads ))
make_jobs=$(( threads / builds_at_once ))
echo "sweep: $build_count builds, $builds_at_once at a time with $make_jobs compile jobs each"
build_start=$SECONDS
while IFS=$'\t' read -r label root dest; do
  while [ "$(jobs -rp | wc -l)" -ge "$builds_at_once" ]; do
    wait -n
  done
  build_one "$label" "$root" "$dest" "$make_jobs" &
done < "$out/builds.txt"
wait
echo "sweep: builds took $((SECONDS - build_start)) s"

# One run, judged as it ends; a bad copy must fail with its own text
run_one() {
  local kind=$1
  local release=$2
  local row=$3
  local period=$4
  local arguments=$5
  local bench=$6
  local expect=$7
  local folder="$out/runs/$release/$period"
  local log
  local run_start=$SECONDS
  local result detail status
  log="$folder/$(echo "$row" | sed -E 's/ \(.*//; s/[^A-Za-z0-9]+/_/g').log"
  mkdir -p "$folder"
  if [ ! -x "$bench" ]; then
    result=NOBUILD
    detail="no testbench was built"
  else
    timeout "$run_seconds" "$bench" $arguments +period_ns=$period < /dev/null > "$log" 2>&1
    status=$?
    detail=$(grep -m1 "^ERROR" "$log" | sed -E 's/^ERROR +//')
    if [ $status -eq 124 ]; then
      result=TIMEOUT
      detail="stopped after $run_seconds s"
    elif [ $status -ne 0 ]; then
      result=CRASH
      detail="simulator exited with $status${detail:+, $detail}"
    elif ! grep -qE "^\[-?[0-9]+\] test .* clk $period ns" "$log"; then
      result=NONE
      detail="the testbench did not start at $period ns"
    elif grep -q "^BENCH PASS" "$log"; then
      result=pass
    elif grep -q "^BENCH FAIL" "$log"; then
      result=FAIL
    else
      result=NONE
      detail="no verdict"
    fi
  fi

  # A bad copy is caught only by a failure with its own text
  if [ "$kind" = bad ]; then
    if [ "$result" = FAIL ] && grep -qF "$expect" "$log"; then
      result=caught
    elif [ "$result" = FAIL ]; then
      result=OTHER
      detail="failed without '$expect': $detail"
    elif [ "$result" = pass ]; then
      result=PASSED
    fi
  fi

  detail=${detail//\"/\'}
  echo "$release,$kind,\"$row\",$period,$result,$((SECONDS - run_start)),\"$detail\"" > "$log.result"
  echo "sweep: $release $row at $period ns $result in $((SECONDS - run_start)) s${detail:+: $detail}"
}

# Run the matrix, THREADS at a time
job_count=$(wc -l < "$out/jobs.txt")
echo "sweep: $job_count runs, $threads at a time"
runs_start=$SECONDS
while IFS=$'\t' read -r kind release row period arguments bench expect; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  run_one "$kind" "$release" "$row" "$period" "$arguments" "$bench" "$expect" &
done < "$out/jobs.txt"
wait
echo "sweep: runs took $((SECONDS - runs_start)) s"

# Write the matrix, with a missing result counted as a failure
echo "release,kind,run,period_ns,result,seconds,detail" > "$out/matrix.csv"
cat "$out"/runs/*/*/*.result 2>/dev/null | sort >> "$out/matrix.csv"
python3 - "$out" "$job_count" <<'EOF' | tee "$out/summary.txt"
import csv
import sys
out = sys.argv[1]
expected = int(sys.argv[2])
rows = list(csv.DictReader(open(f"{out}/matrix.csv")))
jobs = [line.rstrip("\n").split("\t") for line in open(f"{out}/jobs.txt")]
periods = sorted({job[3] for job in jobs})
lines = []
for job in jobs:
    key = (job[1], job[0], job[2])
    if key not in lines:
        lines.append(key)
cells = {(row["release"], row["kind"], row["run"], row["period_ns"]): row for row in rows}
width = max(len(f"{release} {run}") for release, kind, run in lines)
print(f"{'release run':<{width}}  " + "  ".join(f"{period:>7}" for period in periods))
failures = []
for release, kind, run in lines:
    text = []
    for period in periods:
        row = cells.get((release, kind, run, period))
        result = row["result"] if row else "MISSING"
        good = "caught" if kind == "bad" else "pass"
        text.append(f"{result:>7}")
        if result != good:
            failures.append(f"{release} {run} at {period} ns: {result}" + (f": {row['detail']}" if row and row["detail"] else ""))
    print(f"{release + ' ' + run:<{width}}  " + "  ".join(text))
print()
for failure in failures:
    print(f"sweep: FAIL {failure}")
print(f"sweep: {len(rows)} of {expected} runs gave a result, {len(failures)} cells failed")
EOF
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the summary could not be written"
failed=$(grep -c "^sweep: FAIL" "$out/summary.txt")
results=$(($(wc -l < "$out/matrix.csv") - 1))
echo "sweep: took $((SECONDS - start)) s in all, matrix in $out/matrix.csv and $out/summary.txt"
[ "$results" -eq "$job_count" ] || fail "$results of $job_count runs gave a result"
[ "$failed" -eq 0 ] || fail "$failed cells failed"
echo "sweep: PASS all $job_count runs at $(echo $periods | wc -w) periods"
