#!/bin/sh
# Timing views against flat timing, every mode at the slow and fast corners:
# the top's Liberty port by port, or the slice's models at every slice pin

cd "$(dirname "$0")/.." || exit 1
build=${BUILD_DIR:-build}
level=${COMPARE_LEVEL:-ogu_top}
case $level in
  ogu_top) views=${COMPARE_VIEWS:-$build/handoff/ogu_top}; flat_dir=${FLAT_FIGURES_DIR:-$build/flat/ports} ;;
  ogu_slice) views=${COMPARE_VIEWS:-$build/ogu_slice}; flat_dir=${FLAT_FIGURES_DIR:-$build/flat/slice_pins} ;;
  *) echo "check: view_compare FAIL level $level is neither ogu_top nor ogu_slice"; exit 1 ;;
esac
out=${COMPARE_OUT:-$views/compare}
mkdir -p "$out"
summary=$out/summary.tsv
: > "$summary"
echo "view_compare: $level views in $views, flat figures in $flat_dir"

# Compare each mode and corner, the view timed in a session of its own
passed=0
failed=""
for corner in ${COMPARE_CORNERS:-SS FF}; do
  lower=$(echo "$corner" | tr A-Z a-z)
  late=$views/${level}_$lower.lib
  early=$views/${level}_${lower}_early.lib
  if [ -e "$early" ]; then
    echo "view_compare: $corner reads $late, and $early for early paths"
  else
    echo "view_compare: $corner reads $late for late and early paths"
    early=""
  fi
  for mode in ${COMPARE_MODES:-func shift bist}; do
    label="$level $mode $corner"
    view=$out/view_${mode}_$corner.tsv
    log=$out/view_${mode}_$corner.log
    if [ "$level" = ogu_top ]; then
      flat=$flat_dir/spec_${mode}_$corner.tsv
    else
      flat=$flat_dir/flat_${mode}_$corner.tsv
    fi
    if [ ! -s "$flat" ]; then
      echo "check: view_compare FAIL $label: no flat figures in $flat"
      failed="$failed $mode/$corner"
      continue
    fi
    rm -f "$view"
    if [ "$level" = ogu_top ]; then
      FLAT_CORNER=$corner FLAT_MODE=$mode PORT_SIDE=view PORT_VIEW=$late PORT_VIEW_EARLY=$early PORT_FLAT_FIGURES=$flat \
        PORT_FIGURES=$view sta -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/port_timing.tcl > "$log" 2>&1
    else
      FLAT_CORNER=$corner FLAT_MODE=$mode PIN_SIDE=model PIN_VIEW=$late PIN_VIEW_EARLY=$early PIN_FIGURES=$view \
        sta -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/slice_pin_slack.tcl > "$log" 2>&1
    fi
    status=$?
    grep -E "^slice_pins: (clock|input|output) " "$log"
    if [ $status -ne 0 ] || [ ! -s "$view" ]; then
      grep -E "^(port_timing: FAIL|slice_pins: FAIL|check:)|Error" "$log" | head -5
      echo "check: view_compare FAIL $label: the view could not be timed, exit status $status"
      failed="$failed $mode/$corner"
      continue
    fi
    if python3 scripts/view_flat_compare.py "$flat" "$view" --label "$label" --summary "$summary"; then
      passed=$((passed + 1))
    else
      failed="$failed $mode/$corner"
    fi
  done
done

# Sum up by group and figure over every mode and corner
python3 - "$summary" <<'PYTHON'
import sys
worst = {}
for line in open(sys.argv[1]):
    mode, corner, group, quantity, difference, port, edge, count = line.rstrip("\n").split("\t")
    key = (group, quantity)
    if key not in worst or float(difference) > worst[key][0]:
        worst[key] = (float(difference), f"{port} {edge}, {mode} {corner}")
for (group, quantity), (difference, where) in sorted(worst.items()):
    verdict = "kinder" if difference > 0.01 else "never kinder"
    print(f"view_compare: {group:7s} {quantity:11s} {verdict:12s} {difference:+8.1f} ps ({where})")
PYTHON

if [ -n "$failed" ]; then
  echo "check: view_compare FAIL $level in$failed, $passed passed"
  exit 1
fi
if [ $passed -eq 0 ]; then
  echo "check: view_compare FAIL $level: nothing was compared"
  exit 1
fi
echo "check: view_compare PASS $level, $passed mode and corner runs"
