#!/bin/sh
# Hand-off constraints of one level: written, or checked against the project's

cd "$(dirname "$0")/.." || exit 1
action=$1
level=$2
build=${BUILD_DIR:-build}
views=${VIEW_DIR:-$build/handoff}
sdc_dir=${HANDOFF_SDC_DIR:-$views/$level}
timing=${HANDOFF_TIMING_DIR:-$build/handoff/timing/$level}
project_timing=$build/handoff/timing/$level
modes=${HANDOFF_MODES:-func shift bist}
mkdir -p "$timing"
case $action in
  write) corners=${HANDOFF_CORNERS:-SS TT FF} ;;
  check) corners=${HANDOFF_CHECK_CORNERS:-SS TT FF} ;;
  *) echo "handoff_sdc: FAIL the action is '$action', neither write nor check"; exit 1 ;;
esac

# Time one mode and corner in a session of its own
run_sta() {
  LEVEL=$level MODE=$mode CORNER=$corner VIEW_DIR=$views \
    sta -no_init -no_splash -threads 2 -exit scripts/handoff_timing.tcl > "$1" 2>&1
  status=$?
  grep -E "^handoff_timing: (FAIL|$level )" "$1"
  return $status
}

passed=0
failed=""
for mode in $modes; do
  for corner in $corners; do
    start=$(date +%s)
    handoff_sdc=$sdc_dir/${level}_${mode}_$corner.sdc
    case $action in
      write)
        # Read the project's constraints and write them back resolved
        echo "handoff_sdc: writing $handoff_sdc"
        if SDC_FILE=${SDC_DIR:-constraints}/${level}_$mode.sdc WRITE_SDC=$handoff_sdc FIGURES=$timing/${mode}_${corner}_project.tsv \
            run_sta "$timing/${mode}_${corner}_project.log"; then
          passed=$((passed + 1))
        else
          failed="$failed $mode/$corner"
        fi
        ;;
      check)
        # The hand-off file must stand alone
        echo "handoff_sdc: checking $handoff_sdc"
        if [ ! -s "$handoff_sdc" ]; then
          echo "check: handoff_sdc FAIL $level $mode $corner: $handoff_sdc is missing or empty"
          failed="$failed $mode/$corner"
          continue
        fi
        if grep -nE '(^|[^[:alnum:]_])source([^[:alnum:]_]|$)|/opt/signoff|clock_arrival|mean_arrival' "$handoff_sdc" \
            | head -3 | grep .; then
          echo "check: handoff_sdc FAIL $level $mode $corner: $handoff_sdc sources a file or names the sign-off helper"
          failed="$failed $mode/$corner"
          continue
        fi

        # Time it, and compare with the project's constraints in the same setup
        label="$level $mode $corner"
        if ! SDC_FILE=$handoff_sdc FIGURES=$timing/${mode}_${corner}_handoff.tsv \
            run_sta "$timing/${mode}_${corner}_handoff.log"; then
          echo "check: handoff_sdc FAIL $label: the hand-off views or constraints did not load"
          failed="$failed $mode/$corner"
        elif python3 scripts/handoff_compare.py "$project_timing/${mode}_${corner}_project.tsv" \
            "$timing/${mode}_${corner}_handoff.tsv" --label "$label" --mode "$mode" --corner "$corner" \
            --signoff "$build/signoff/$level/report.json"; then
          passed=$((passed + 1))
        else
          failed="$failed $mode/$corner"
        fi
        ;;
    esac
    echo "handoff_sdc: $level $mode $corner took $(($(date +%s) - start)) s"
  done
done

# Sum up
if [ -n "$failed" ]; then
  echo "check: handoff_sdc FAIL $level $action in$failed, $passed passed"
  exit 1
fi
if [ $passed -eq 0 ]; then
  echo "check: handoff_sdc FAIL $level $action: nothing was timed"
  exit 1
fi
echo "check: handoff_sdc PASS $level $action, $passed mode and corner runs"
