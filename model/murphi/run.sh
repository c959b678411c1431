#!/bin/sh
# Murphi model runs

set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
mkdir -p "$out"
failed=0

# check one model: generate, compile, run for at most five minutes
check() {
  name=$1
  source=$2
  echo "model $name: generating"
  if ! rumur --threads 4 --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1; then
    echo "model $name: FAIL (rumur)"
    failed=1
    return
  fi
  echo "model $name: compiling"
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model $name: FAIL (cc)"
    failed=1
    return
  fi
  echo "model $name: checking"
  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E "^[[:space:]]+[0-9]+ states, " "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: PASS in ${seconds} s, $states"
  elif [ $status -eq 124 ]; then
    echo "model $name: FAIL (over 300 s)"
    failed=1
  else
    echo "model $name: FAIL in ${seconds} s, $states"
    grep -m 1 "failed\|deadlock" "$out/$name.log"
    echo "model $name: trace in $out/$name.log"
    failed=1
  fi
}

# bank pipeline, two record slots, with the stamp aliasing check
check ogu_bank_pipe "$here/ogu_bank_pipe.m"

# bank pipeline, three record slots, so both forwarding registers can hit at
# once; the epoch that drives the aliasing check is dropped to stay in time
sed -e 's/^  RECORD_SLOTS: 2;/  RECORD_SLOTS: 3;/' -e 's/^  EPOCHS: 4;/  EPOCHS: 1;/' \
  "$here/ogu_bank_pipe.m" > "$out/ogu_bank_pipe_slots3.m"
check ogu_bank_pipe_slots3 "$out/ogu_bank_pipe_slots3.m"

# update path messages, filter history cleared at every close
check ogu_update_path "$here/ogu_update_path.m"

# update path with the filter history kept across closes, which must fail
# the filter check: a history from two scans back drops a needed free
sed -e 's/^  CLEAR_HISTORY_AT_CLOSE: true;/  CLEAR_HISTORY_AT_CLOSE: false;/' \
  "$here/ogu_update_path.m" > "$out/ogu_update_path_keep.m"
echo "model ogu_update_path_keep: expecting the filter counterexample"
saved=$failed
failed=0
check ogu_update_path_keep "$out/ogu_update_path_keep.m"
if [ $failed -eq 1 ] && grep -q "filter dropped an update that nothing else carries" "$out/ogu_update_path_keep.log"; then
  echo "model ogu_update_path_keep: counterexample reproduced"
  failed=$saved
else
  echo "model ogu_update_path_keep: FAIL (no filter counterexample)"
  failed=1
fi

exit $failed
