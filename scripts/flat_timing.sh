#!/bin/sh
# Flat timing of every mode at the slow and fast corners

cd "$(dirname "$0")/.." || exit 1
out=${FLAT_OUT:-${BUILD_DIR:-build}/flat}
mkdir -p "$out"

# Time each mode and corner in a session of its own
passed=0
failed=""
for corner in ${FLAT_CORNERS:-SS FF}; do
  for mode in ${FLAT_MODES:-func shift bist}; do
    log=$out/flat_${mode}_$corner.log
    echo "flat_timing: timing $mode at $corner, log $log"
    start=$(date +%s)
    FLAT_CORNER=$corner FLAT_MODE=$mode sta -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/flat_timing.tcl \
      > "$log" 2>&1
    status=$?
    grep -E "^flat_timing: (FAIL|worst|path|paths|within|through|ports of|u_slice|$mode |top |slice )" "$log"
    result=$(grep "^check: flat_timing" "$log")
    echo "${result:-check: flat_timing FAIL $mode $corner: no result, exit status $status} ($(($(date +%s) - start)) s)"
    if [ $status -eq 0 ] && echo "$result" | grep -q "PASS"; then
      passed=$((passed + 1))
    else
      failed="$failed $mode/$corner"
    fi
  done
done

# Sum up
if [ -n "$failed" ]; then
  echo "check: flat_timing FAIL in$failed, $passed passed"
  exit 1
fi
if [ $passed -eq 0 ]; then
  echo "check: flat_timing FAIL nothing was timed"
  exit 1
fi
echo "check: flat_timing PASS $passed mode and corner runs"
