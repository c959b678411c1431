#!/bin/bash
# Reset X check of the top RTL in Icarus

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
build=${BUILD_DIR:-build}
edit=${XCHECK_EDIT:-}

# Design description and bench sources of another root, such as the patched
# copy of an ECO
export XCHECK_DESIGN=${XCHECK_DESIGN:-design.json}
src=${XCHECK_SRC:-.}
out=$build/xsim/$(basename ${edit:-reset_xcheck} .sed)
rm -rf $out
mkdir -p $out

fail() {
  echo "check: reset_xcheck FAIL $*"
  exit 1
}

# Read the RTL list and both clock periods from the design description, and
# the minimum reset lengths from the interface document
if ! python3 - > $out/design.txt 2> $out/design.log <<'EOF'
import json
import os
import re
design = json.load(open(os.environ["XCHECK_DESIGN"]))
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
text = " ".join(open("doc/interface.rst").read().split())
lengths = re.search(r"``rst_n`` for (\d+) ``clk`` cycles and ``ring_rst_n`` for (\d+) ``ring_clk`` cycles", text)
print(periods["clk"], periods["ring_clk"], lengths.group(1), lengths.group(2))
print(" ".join(design["files"]))
EOF
then
  tail -3 $out/design.log
  fail "$XCHECK_DESIGN or the reset lengths in doc/interface.rst could not be read"
fi
read -r clk_period ring_period core_reset ring_reset < <(sed -n 1p $out/design.txt)
files=$(sed -n 2p $out/design.txt)
echo "reset_xcheck: $(echo $files | wc -w) RTL files, clk $clk_period ns, ring_clk $ring_period ns"
echo "reset_xcheck: minimum reset lengths $core_reset clk cycles and $ring_reset ring_clk cycles"

# Apply the bad case to a copy of the one RTL file that it names
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "$edit is missing"
  target=$(sed -n 's/^# file: *//p' $edit)
  [ "$src" != "." ] && target=$src/$target
  [ -f "$target" ] || fail "$edit names no RTL file"
  copy=$out/$(basename $target)
  sed -f $edit $target > $copy || fail "$edit could not be applied"
  cmp -s $target $copy && fail "$edit changed nothing in $target"
  echo "reset_xcheck: $edit applied to a copy of $target"
  diff $target $copy | sed 's/^/reset_xcheck:   /'
  files=$(echo " $files " | sed "s| $target | $copy |")
fi

# Compile with the Icarus stand-ins for the bench package and the clock gate cell
echo "reset_xcheck: compiling"
if ! iverilog -g2012 -o $out/xcheck.vvp -s ogu_reset_xcheck_tb \
    -P ogu_reset_xcheck_tb.CLK_PERIOD=$clk_period -P ogu_reset_xcheck_tb.RING_PERIOD=$ring_period \
    -P ogu_reset_xcheck_tb.CORE_RESET_CYCLES=$core_reset -P ogu_reset_xcheck_tb.RING_RESET_CYCLES=$ring_reset \
    $src/tests/xsim/ogu_tb_pkg.sv $src/tests/xsim/kit_cells.sv $files \
    $src/model/fakeregfile_128x64.sv $src/model/fakeregfile_64x64.sv $src/tests/xsim/ogu_reset_xcheck_tb.sv \
    > $out/compile.log 2>&1; then
  grep -v "sorry: constant selects" $out/compile.log | head -20
  fail "compile error, see $out/compile.log"
fi

# Simulate under a time limit
echo "reset_xcheck: simulating"
start=$SECONDS
timeout 300 vvp -n $out/xcheck.vvp > $out/sim.log 2>&1
status=$?
grep "^xcheck:" $out/sim.log
[ $status -eq 124 ] && fail "simulation timed out after 300 s"
[ $status -ne 0 ] && fail "vvp exited with $status, see $out/sim.log"

# Judge the end line and every failure
summary=$(grep "^xcheck: end at" $out/sim.log)
[ -n "$summary" ] || fail "the simulation did not reach its end, see $out/sim.log"
grep -q "^xcheck: FAIL" $out/sim.log && fail "${summary#xcheck: }"
echo "check: reset_xcheck PASS ${summary#xcheck: } ($((SECONDS - start)) s)"
