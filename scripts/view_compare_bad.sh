#!/bin/sh
# Bad cases of the view comparisons and of the bounds, on damaged views

cd "$(dirname "$0")/.." || exit 1
build=${BUILD_DIR:-build}
bound=${BOUND_DIR:-$build/handoff_bound}
bad=$bound/bad
status=0

# Expect a failure with every reason given
expect_failure() {
  result=$1
  log=$2
  case_name=$3
  shift 3
  if [ "$result" -eq 0 ]; then
    echo "view-compare-bad: $case_name passed"
    status=1
    return
  fi
  for reason in "$@"; do
    if ! grep -qF -- "$reason" "$log"; then
      echo "view-compare-bad: $case_name failed, but not with '$reason'"
      status=1
      return
    fi
  done
  echo "view-compare-bad: $case_name failed as it must"
}

# Damage copies of the top's bounded views: a setup made kinder, a setup
# check removed, an early arrival made later, and the FF view cut short
rm -rf "$bad"
mkdir -p "$bad/ogu_top" "$bad/ogu_slice"
for name in ogu_top_ss.lib ogu_top_ss_early.lib ogu_top_ff.lib ogu_top_ff_early.lib; do
  python3 tests/cases/view_compare_bad.py "$bound/ogu_top/$name" "$bad/ogu_top/$name" || exit 1
done
COMPARE_LEVEL=ogu_top COMPARE_VIEWS=$bad/ogu_top COMPARE_OUT=$bad/ogu_top/compare COMPARE_MODES=func \
  scripts/view_flat_compare.sh > "$bad/top.log" 2>&1
result=$?
grep "^check:" "$bad/top.log"
expect_failure $result "$bad/top.log" "comparison of the damaged top views" "ray setup kinder" \
  "flat figures missing in the view, first chg_ready" "chg early kinder" \
  "FAIL ogu_top func FF: the view could not be timed"

# Name narrower bounds in the comment of the slice's SS model than the top
# presents
for name in ogu_slice_ss.lib ogu_slice_ss_early.lib; do
  python3 tests/cases/view_compare_bad.py "$bound/ogu_slice/$name" "$bad/ogu_slice/$name" || exit 1
done
COMPARE_LEVEL=ogu_slice COMPARE_VIEWS=$bad/ogu_slice COMPARE_OUT=$bad/ogu_slice/compare COMPARE_MODES=func \
  COMPARE_CORNERS=SS scripts/view_flat_compare.sh > "$bad/slice.log" 2>&1
result=$?
grep "^check:" "$bad/slice.log"
expect_failure $result "$bad/slice.log" "comparison of the slice models at narrow bounds" \
  "ring_clk lies outside the bound of the views (40 ps)" "lies outside the bound of the views (17 fF)"

# Measure the top's ports at an input slew bound below what the constraints'
# drivers give
LEVEL=ogu_top PORT_SIDE=flat PORT_BOUNDARY=bound FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$bad \
  PORT_FIGURES=$bad/bound_func_SS.tsv BOUND_CLOCK_SLEW=90 BOUND_INPUT_SLEW=100 \
  sta -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/port_timing.tcl > "$bad/bound.log" 2>&1
result=$?
grep -E "^check:|^port_timing: .* slew " "$bad/bound.log"
expect_failure $result "$bad/bound.log" "measurement at a narrow input slew bound" \
  "the input slew scan_in[" "over the bound of 100 ps"

if [ $status -ne 0 ]; then
  echo "view-compare-bad: FAIL a bad case was not caught"
  exit 1
fi
echo "view-compare-bad: every bad case failed as it must"
