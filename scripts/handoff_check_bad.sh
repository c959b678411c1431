#!/bin/sh
# Bad cases of the hand-off checks, on the slice's views

cd "$(dirname "$0")/.." || exit 1
build=${BUILD_DIR:-build}
views=$build/handoff/ogu_slice
bad=$build/handoff/bad
openroad="openroad -no_init -exit"
status=0

# Expect a failure with every reason given
expect_failure() {
  result=$1
  log=$2
  case_name=$3
  shift 3
  if [ "$result" -eq 0 ]; then
    echo "handoff-check-bad: $case_name passed"
    status=1
    return
  fi
  for reason in "$@"; do
    if ! grep -qF -- "$reason" "$log"; then
      echo "handoff-check-bad: $case_name failed, but not with '$reason'"
      status=1
      return
    fi
  done
  echo "handoff-check-bad: $case_name failed as it must"
}

# Link the good views, cut the SS parasitics, the TT model and the abstract
# in half, and drop the first net from the FF parasitics
rm -rf "$bad"
mkdir -p "$bad/views/ogu_slice" "$bad/sdc" "$bad/timing"
for file in "$views"/*; do
  ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$bad/views/ogu_slice/"
done
for name in ogu_slice_ss.spef ogu_slice_tt.lib ogu_slice.lef; do
  rm "$bad/views/ogu_slice/$name"
  head -n $(($(wc -l < "$views/$name") / 2)) "$views/$name" > "$bad/views/ogu_slice/$name"
  echo "handoff-check-bad: cut $name to $(wc -l < "$bad/views/ogu_slice/$name") lines"
done
rm "$bad/views/ogu_slice/ogu_slice_ff.spef"
awk '/^\*D_NET/ && !done {skip = 1; print "handoff-check-bad: dropped " $0 > "/dev/stderr"}
  !skip {print}
  skip && /^\*END/ {skip = 0; done = 1}' "$views/ogu_slice_ff.spef" > "$bad/views/ogu_slice/ogu_slice_ff.spef"

# Read the broken views back
LEVEL=ogu_slice VIEW_DIR=$bad/views THREADS=2 $openroad scripts/handoff_readback.tcl > "$bad/readback.log" 2>&1
result=$?
grep -E "^(readback: FAIL|check:|\[ERROR)" "$bad/readback.log"
expect_failure $result "$bad/readback.log" "readback of the broken views" \
  "FAIL abstract" "FAIL model TT" "FAIL parasitics SS" "FAIL parasitics FF" "check: handoff_readback FAIL"

# Time the hand-off constraints on the broken parasitics
VIEW_DIR=$bad/views HANDOFF_TIMING_DIR=$bad/timing HANDOFF_MODES=func HANDOFF_CHECK_CORNERS=SS \
  sh scripts/handoff_sdc.sh check ogu_slice > "$bad/timing_views.log" 2>&1
result=$?
grep -E "^(handoff_timing: FAIL|check:)" "$bad/timing_views.log"
expect_failure $result "$bad/timing_views.log" "timing on the broken parasitics" "did not load"

# Move the core clock to 1000 ps, and hand off the project's own
# constraints, which source the sign-off helper
sed 's/-name clk -period [0-9.]* /-name clk -period 1000.000000 /' "$views/ogu_slice_func_SS.sdc" \
  > "$bad/sdc/ogu_slice_func_SS.sdc"
if ! grep -q "period 1000.000000" "$bad/sdc/ogu_slice_func_SS.sdc"; then
  echo "handoff-check-bad: the clock period could not be changed"
  exit 1
fi
cp constraints/ogu_slice_bist.sdc "$bad/sdc/ogu_slice_bist_SS.sdc"
HANDOFF_SDC_DIR=$bad/sdc HANDOFF_TIMING_DIR=$bad/timing HANDOFF_MODES="func bist" HANDOFF_CHECK_CORNERS=SS \
  sh scripts/handoff_sdc.sh check ogu_slice > "$bad/sdc_check.log" 2>&1
result=$?
grep -E "^check:" "$bad/sdc_check.log"
expect_failure $result "$bad/sdc_check.log" "check of the changed constraints" \
  "FAIL ogu_slice func SS: setup_wns differs" "sources a file or names the sign-off helper"

if [ $status -ne 0 ]; then
  echo "handoff-check-bad: FAIL a bad case was not caught"
  exit 1
fi
echo "handoff-check-bad: every bad case failed as it must"
