#!/bin/bash
# Unit bench build and run

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
bench=$1
build=${BUILD_DIR:-build}
threads=${THREADS:-2}
edit=${UNIT_EDIT:-}

# Sources from another root, such as the patched copy of an ECO
src=${UNIT_SRC:-.}
name=$bench
[ -n "$edit" ] && name=$(basename "$edit" .sed)
out=$build/unit${edit:+/bad}/$name
list=$src/tests/unit/$bench.f

fail() {
  echo "unit: $name FAIL $*"
  exit 1
}

[ -n "$bench" ] || fail "no bench named"
[ -f "$list" ] || fail "$list is missing"
rm -rf "$out"
mkdir -p "$out"

# Apply the bad case to a copy of the one RTL file that it names
copy=
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "$edit is missing"
  target=$src/$(sed -n 's/^# file: *//p' "$edit")
  [ -f "$target" ] || fail "$edit names no RTL file"
  copy=$(realpath "$out")/$(basename "$target")
  sed -f "$edit" "$target" > "$copy" || fail "$edit could not be applied"
  cmp -s "$target" "$copy" && fail "$edit changed nothing in $target"
  echo "unit: $edit applied to a copy of $target"
  diff "$target" "$copy" | sed 's/^/unit:   /'
fi

# Build with Verilator. The RTL comes from the library folders in the file
# list, so a copy named ahead of the list replaces its module.
echo "unit: building $name from $src"
start=$SECONDS
objdir=$(realpath "$out")/obj
if ! (cd "$src" && verilator --binary -j "$threads" --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    $copy -f "tests/unit/$bench.f" -o "$bench" --Mdir "$objdir") > "$out/build.log" 2>&1; then
  grep "%Error" "$out/build.log" | head -5
  fail "build error, see $out/build.log"
fi
echo "unit: built $name in $((SECONDS - start)) s"

# Run under a time limit
start=$SECONDS
(cd "$out" && timeout 300 "./obj/$bench") > "$out/sim.log" 2>&1
status=$?
grep -E "^(ERROR|FAIL)" "$out/sim.log" | head -8 | sed 's/^/unit:   /'
[ $status -eq 124 ] && fail "timed out after 300 s"
[ $status -ne 0 ] && fail "exited with $status, see $out/sim.log"

# Judge the closing line
grep -q "^PASS $bench" "$out/sim.log" || fail "no PASS line, see $out/sim.log"
echo "unit: $name passed in $((SECONDS - start)) s: $(grep "^PASS $bench" "$out/sim.log")"
