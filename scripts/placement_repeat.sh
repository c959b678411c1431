#!/bin/bash
# Repeated placement of one level

cd "$(dirname "$0")/.." || exit 1
export TMPDIR=/tmp
level=${1:-ogu_top}
build=${BUILD_DIR:-build}
first=$build/$level
out=$build/repeat${REPEAT_BAD:+_bad}

# Start the second placement from the first one's netlist and slice views
if [ -z "$REPEAT_BAD" ]; then
  for file in $first/1_synth.v $first/3_place.odb; do
    [ -f "$file" ] || { echo "check: placement_repeat FAIL $file is missing"; exit 1; }
  done
  rm -rf $out
  mkdir -p $out/$level
  cp $first/1_synth.v $out/$level/
  if [ "$level" = ogu_top ]; then
    mkdir -p $out/ogu_slice
    for view in ogu_slice.lef ogu_slice_ss.lib ogu_slice_tt.lib ogu_slice_ff.lib; do
      cp $build/ogu_slice/$view $out/ogu_slice/ || { echo "check: placement_repeat FAIL no slice view $view"; exit 1; }
    done
  fi

  # Run the placement stages as make does
  for stage in floorplan:2_floorplan place:3_1_global resize:3_2_resize repair:3_place; do
    echo "placement_repeat: $level ${stage#*:}"
    if ! LEVEL=$level BUILD_DIR=$out openroad -no_init -exit flow/lib/${stage%%:*}.tcl \
        > $out/$level/${stage#*:}.log 2>&1; then
      tail -5 $out/$level/${stage#*:}.log
      echo "check: placement_repeat FAIL stage ${stage#*:} stopped"
      exit 1
    fi
  done
fi

# Write both placements as DEF and compare them. The bad case compares the
# first with a copy in which one cell has moved by one site.
mkdir -p $out/$level
sides="first:$first"
[ -z "$REPEAT_BAD" ] && sides="$sides second:$out/$level"
for side in $sides; do
  name=${side%%:*}
  echo "read_db ${side#*:}/3_place.odb
write_def $out/${level}_$name.def" > $out/write_$name.tcl
  openroad -no_init -exit $out/write_$name.tcl > $out/write_$name.log 2>&1 || \
    { echo "check: placement_repeat FAIL the $name DEF was not written"; exit 1; }
done
if [ -n "$REPEAT_BAD" ]; then
  awk '!done && match($0, /PLACED \( [0-9]+ /) {
    x = substr($0, RSTART + 9, RLENGTH - 10) + 54
    $0 = substr($0, 1, RSTART - 1) "PLACED ( " x " " substr($0, RSTART + RLENGTH)
    done = 1
  } {print}' $out/${level}_first.def > $out/${level}_second.def
fi
components=$(grep -c "^    - .* \(PLACED\|FIXED\) " $out/${level}_first.def)
if [ "$components" -eq 0 ]; then
  echo "check: placement_repeat FAIL no placed component in the first DEF"
  exit 1
fi
if ! cmp -s $out/${level}_first.def $out/${level}_second.def; then
  echo "placement_repeat: first lines that differ:"
  diff $out/${level}_first.def $out/${level}_second.def | head -6
  echo "check: placement_repeat FAIL the two placements of $level differ"
  exit 1
fi
echo "check: placement_repeat PASS $level placed twice, $components components, DEF identical"
