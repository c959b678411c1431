#!/bin/bash
# Scan shift simulation of a placed level

set -e
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
level=$1
if [ "$level" != ogu_slice ] && [ "$level" != ogu_top ]; then
  echo "usage: scripts/scan_shift.sh ogu_slice|ogu_top" >&2
  exit 2
fi
build=${BUILD_DIR:-build}
stage=${STAGE:-3_place}
slice_stage=${SLICE_STAGE:-$stage}
edit=${SCAN_EDIT:-}
out=$build/scan_shift/$level${edit:+_bad}
rm -rf $out
mkdir -p $out

# Read the chain counts of both levels
top_chains=$(sed -n 's/.*TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/ogu_pkg.sv)
slice_chains=$(sed -n 's/.*SLICE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/ogu_pkg.sv)

# Write the placed netlists, and under the top the slice's from the stage
# that its views came from
if [ "$level" = ogu_top ]; then
  levels="ogu_slice ogu_top"
  chains=$((top_chains + 4 * slice_chains))
else
  levels=ogu_slice
  chains=$slice_chains
fi
for name in $levels; do
  from=$stage
  [ "$name" != "$level" ] && from=$slice_stage
  echo "scan_shift: writing the $name netlist from $from"
  fault=""
  [ "$name" = "$level" ] && fault=$edit
  if ! LEVEL=$name STAGE=$from NETLIST=$out/$name.v SCAN_EDIT=$fault THREADS=1 \
      openroad -no_init -exit tests/scan/write_netlist.tcl > $out/${name}_netlist.log 2>&1; then
    tail -20 $out/${name}_netlist.log
    exit 1
  fi
  grep "^scan_shift:" $out/${name}_netlist.log || true
done

# List the chain lengths by port bit, from the stitch reports
chain_lengths() {
  local report=$1 count=$2
  if [ ! -f $report ]; then
    echo "scan_shift: $report is missing" >&2
    return 1
  fi
  awk -v count=$count '$1 == "chain" {length_of[$2] = $4; found++}
    END {
      if (found != count) {print "scan_shift: " found " chains in the report, " count " expected" > "/dev/stderr"; exit 1}
      for (bit = 0; bit < count; bit++) printf "%x\n", length_of[bit]
    }' $report
}
if [ "$level" = ogu_top ]; then
  chain_lengths $build/ogu_top/scan_chains.txt $top_chains > $out/chains.hex
  for slice in 0 1 2 3; do
    chain_lengths $build/ogu_slice/scan_chains.txt $slice_chains >> $out/chains.hex
  done
else
  chain_lengths $build/ogu_slice/scan_chains.txt $slice_chains > $out/chains.hex
fi

# Model the cells on the shift path, and leave the rest as empty shells
python3 tests/scan/cell_wrappers.py $out/*.v > $out/cells.vh
echo "scan_shift: compiling $level with $chains chains"
iverilog -g2012 -o $out/shift.vvp -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains \
  -DDUT=$level -DCHAIN_FILE="\"$out/chains.hex\"" \
  tests/scan/scan_shift_tb.sv tests/scan/scan_cells.v $out/cells.vh $(for name in $levels; do echo $out/$name.v; done) \
  > $out/compile.log 2>&1 || (tail -20 $out/compile.log; false)

# Shift and judge every chain
vvp -n $out/shift.vvp | tee $out/shift.log | grep "^scan:"
grep -q "^scan: every chain passed" $out/shift.log
