#!/bin/bash
# Lockstep of release 1.1 and the grade

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
release_src=${RELEASE_SRC:-build/eco/src}
grade_src=${GRADE_SRC:-build/grade/src}
out=${LOCKSTEP_OUT:-build/lockstep}
threads=${THREADS:-4}
run_seconds=${LOCKSTEP_RUN_SECONDS:-900}
period_ns=${LOCKSTEP_PERIOD_NS:-0.909}

# Runs whose testbench checks fail at this period for reasons listed in
# tb/pending; they must still complete with every port equal
known_misses=${LOCKSTEP_KNOWN_MISSES:-}
start=$SECONDS

fail() {
  echo "lockstep: FAIL $*"
  exit 1
}

# Check tools and both source roots
command -v verilator > /dev/null || fail "verilator is not on the path"
command -v python3 > /dev/null || fail "python3 is not on the path"
for file in rtl/ogu_pkg.sv rtl/ogu_top.sv tb/ogu_tb.sv tb/ogu_tb_pkg.sv model/ogu_ref_pkg.sv \
    model/fakeregfile_128x64.sv model/fakeregfile_64x64.sv tests/xsim/kit_cells.sv; do
  [ -f "$release_src/$file" ] || fail "$release_src/$file is missing"
done
[ -f "$grade_src/rtl/ogu_top.sv" ] || fail "$grade_src/rtl/ogu_top.sv is missing"
echo "lockstep: release 1.1 from $release_src, grade from $grade_src, clk $period_ns ns"

rm -rf "$out"
mkdir -p "$out/src/release/rtl" "$out/src/grade/rtl" "$out/src/grade/model" "$out/runs"

# Copy one side's RTL with every module and package name prefixed, packages first
prefix_copy() {
  local side=$1
  local root=$2
  shift 2
  local names
  names=$(sed -nE 's/^\s*(module|package|interface)\s+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' "$root"/rtl/*.sv | sort -u)
  [ -n "$names" ] || fail "no module found in $root/rtl"
  names="$names $*"
  : > "$out/src/$side/rename.sed"
  for name in $names; do
    echo "s/\\b$name\\b/${side}_$name/g" >> "$out/src/$side/rename.sed"
  done
  for file in "$root"/rtl/*_pkg.sv "$root"/rtl/*.sv; do
    copy="$out/src/$side/rtl/$(basename "$file")"
    [ -f "$file" ] && [ ! -f "$copy" ] || continue
    sed -E -f "$out/src/$side/rename.sed" "$file" > "$copy"
    echo "$copy" >> "$out/src/$side/files"
  done

  # A name left unprefixed would bind to the other side's module
  left=$(grep -lwE "$(echo $names | tr ' ' '|')" $(cat "$out/src/$side/files"))
  [ -z "$left" ] && return
  fail "unprefixed names left in $left"
}

# The release side keeps the testbench's macro models, which log every access
# for the testbench's checks. The grade side gets copies without the logging,
# so that each access is logged once, and with the same fault injection.
prefix_copy release "$release_src"
prefix_copy grade "$grade_src" fakeregfile_128x64 fakeregfile_64x64
for macro in fakeregfile_128x64 fakeregfile_64x64; do
  model="$out/src/grade/model/$macro.sv"
  sed -E -e "s/\\b$macro\\b/grade_$macro/" -e '/log_grid_(read|write)/d' "$release_src/model/$macro.sv" > "$model"
  grep -q "^module grade_$macro " "$model" || fail "$model was not renamed"
  [ "$(grep -c fault "$release_src/model/$macro.sv")" -eq "$(grep -c fault "$model")" ] || \
    fail "$model lost a line of the fault injection"
done

# Build once with both copies. The testbench's main process is one very large
# function, so the C++ is compiled without optimization.
echo "lockstep: building"
build_start=$SECONDS
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module ogu_tb \
  --output-groups "$threads" --output-split-cfuncs 1000 \
  "$release_src/tb/ogu_tb_pkg.sv" "$release_src/model/ogu_ref_pkg.sv" "$release_src/tests/xsim/kit_cells.sv" \
  "$release_src/model/fakeregfile_128x64.sv" "$release_src/model/fakeregfile_64x64.sv" "$release_src/rtl/ogu_pkg.sv" \
  "$out"/src/grade/model/*.sv $(cat "$out/src/release/files" "$out/src/grade/files") \
  tests/lockstep/ogu_lockstep_top.sv "$release_src/tb/ogu_tb.sv" \
  -o lockstep --Mdir "$out/obj" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator"; }
make -s -C "$out/obj" -f Vogu_tb.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$out/build.log" 2>&1 || \
  { tail -20 "$out/build.log"; fail "C++ build"; }
echo "lockstep: built in $((SECONDS - build_start)) s"

# Every output port of release 1.1's top must be in the wrapper's report
ports=$(sed -nE 's/^\s*output\s+logic\s*(\[[^]]*\])?\s*([A-Za-z_][A-Za-z0-9_]*).*/\2/p' "$release_src/rtl/ogu_top.sv")
[ -n "$ports" ] || fail "no output port found in $release_src/rtl/ogu_top.sv"

# One run of the testbench, judged as it ends
run_one() {
  local index=$1
  local arguments=$2
  local name log run_start status
  name=$(printf "%02d_%s" "$index" "$(echo "$arguments" | sed -E 's/\+test=//; s/ \+seed=/_/; s/[^A-Za-z0-9_]+/_/g')")
  log="$out/runs/$name.log"
  run_start=$SECONDS
  timeout "$run_seconds" "$out/obj/lockstep" $arguments +period_ns=$period_ns < /dev/null > "$log" 2>&1
  status=$?
  local verdict="PASS"
  local reason=""
  if [ $status -eq 124 ]; then
    reason="timed out after $run_seconds s"
  elif grep -q "^lockstep: FAIL" "$log"; then
    reason=$(grep -m1 "^lockstep: FAIL" "$log" | sed 's/^lockstep: FAIL //')
  elif [ $status -ne 0 ]; then
    reason="simulator exited with $status"
  elif ! grep -q "^BENCH PASS" "$log" && ! [[ " $known_misses " == *" ${name#*_} "* ]]; then
    reason="testbench did not pass: $(grep -m1 "^ERROR" "$log")"
  elif ! grep -q "^lockstep: PASS" "$log"; then
    reason="no lockstep summary"
  else
    for port in $ports; do
      grep -qE "^lockstep: port $port compared at [1-9][0-9]* clk and [1-9][0-9]* ring_clk edges" "$log" || \
        reason="port $port was not compared"
    done
  fi
  [ -n "$reason" ] && verdict="FAIL"
  if [ -z "$reason" ] && ! grep -q "^BENCH PASS" "$log"; then
    reason="testbench miss listed in tb/pending, ports equal: $(grep -m1 "^ERROR" "$log")"
  fi
  echo "$verdict" > "$log.result"
  echo "lockstep: run $name ($arguments) $verdict in $((SECONDS - run_start)) s${reason:+: $reason}"
}

# Run every bench workload, or only those that LOCKSTEP_RUNS names one a
# line, THREADS at a time
runs_file="$out/runs.txt"
if [ -n "${LOCKSTEP_RUNS:-}" ]; then
  echo "$LOCKSTEP_RUNS" > "$runs_file"
else
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$runs_file" || \
    fail "no bench runs in design.json"
fi
[ -s "$runs_file" ] || fail "no bench runs to compare"
run_count=$(wc -l < "$runs_file")
echo "lockstep: $run_count runs, $threads at a time"
runs_start=$SECONDS
index=0
while read -r arguments; do
  index=$((index + 1))
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  run_one "$index" "$arguments" &
done < "$runs_file"
wait

# Summarize
passed=$(grep -l PASS "$out"/runs/*.result 2>/dev/null | wc -l)
results=$(ls "$out"/runs/*.result 2>/dev/null | wc -l)
echo "lockstep: runs took $((SECONDS - runs_start)) s, $((SECONDS - start)) s in all"
for port in $ports; do
  changes=$(sed -nE "s/^lockstep: port $port compared at .*, ([0-9]+) changes/\\1/p" "$out"/runs/*.log | \
    awk '{sum += $1} END {print sum + 0}')
  echo "lockstep: port $port changed $changes times over all runs"
done
[ "$results" -eq "$run_count" ] || fail "$results of $run_count runs gave a result"
[ "$passed" -eq "$run_count" ] || fail "$passed of $run_count runs passed"
echo "lockstep: PASS all $run_count runs, every output port equal at every clk and ring_clk edge"
