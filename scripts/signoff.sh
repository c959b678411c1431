#!/bin/bash
# Cresset-OGU sign-off from sources

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
threads=${THREADS:-8}
out=build/signoff_steps
rm -rf $out
mkdir -p $out

# Run one step and record its outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name started"
  if "$@" > $out/$name.log 2>&1; then
    echo passed > $out/$name.result
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    echo failed > $out/$name.result
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -15 $out/$name.log
  fi
  grep -E "^SIGNOFF|^check: .*(PASS|FAIL)|as (it|they) must" $out/$name.log | tail -4
}

# Patch the sources of release 1.1 and of the 1.2 GHz grade once, before the
# two chains that read them start
step eco_src make eco-src
step grade_src make grade-src
step eco12_src make eco12-src
step grade22_src make grade22-src

# Build the grade at both levels beside release 1.0, sign each level off, and
# run the project's own checks on it
grade_chain() {
  step grade_slice_build make grade-slice THREADS=$threads
  step grade_slice_signoff signoff run signoff/ogu_slice_1200.toml --out build/grade/signoff/ogu_slice
  step grade_top_build make grade-top THREADS=$threads
  step grade_top_signoff signoff run signoff/ogu_top_1200.toml --out build/grade/signoff/ogu_top
  for target in grade-layout-gaps grade-release-files grade-release-files-bad grade-lockstep grade-lockstep-833 grade-lockstep-bad grade-scan-check \
      grade-check-floorplan grade-check-one-gate grade-check-vt-share grade-check-ir-share grade-reset-xcheck \
      grade-reset-xcheck-bad grade-reset-xcheck-ray-bad grade-unit grade-unit-bad grade-bench-bad grade-flat-timing \
      grade-clock-insertion; do
    step $target make $target THREADS=$threads
  done

  # Release 2.2, the ring stations' load repair as an ECO on the grade's
  # databases, signed off and held to the project's own checks
  step grade22_slice_build make grade22-slice THREADS=$threads
  step grade22_slice_signoff signoff run signoff/ogu_slice_1200_eco.toml --out build/grade22/signoff/ogu_slice
  step grade22_top_build make grade22-top THREADS=$threads
  step grade22_top_signoff signoff run signoff/ogu_top_1200_eco.toml --out build/grade22/signoff/ogu_top
  for target in grade22-layout-gaps grade22-scan-check grade22-check-floorplan grade22-check-one-gate grade22-check-vt-share \
      grade22-check-ir-share grade22-reset-xcheck grade22-reset-xcheck-bad grade22-reset-xcheck-ray-bad grade22-unit \
      grade22-unit-bad grade22-bench-bad grade22-flat-timing grade22-clock-insertion; do
    step $target make $target THREADS=$threads
  done
}
grade_chain > $out/grade_chain.txt 2>&1 &
grade_pid=$!

# Build the slice to GDS and its views, and sign it off
step slice_build make build/ogu_slice/6_final.gds build/ogu_slice/reports/6_final_timing.rpt views THREADS=$threads
step slice_signoff signoff run signoff/ogu_slice.toml

# Build the top on the slice's views to GDS, and sign it off
step top_build make build/ogu_top/6_final.gds build/ogu_top/reports/6_final_timing.rpt THREADS=$threads
step top_signoff signoff run signoff/ogu_top.toml

# Run the project's own checks, each beside its bad case
for target in layout-gaps layout-gaps-bad release-files release-files-bad placement-repeat placement-repeat-bad check-floorplan check-floorplan-bad scan-check scan-check-bad check-one-gate check-one-gate-bad \
    route-repair-bad check-vt-share check-vt-share-bad check-ir-share check-ir-share-bad reset-xcheck reset-xcheck-bad \
    reset-xcheck-ray-bad unit unit-bad bench-bad flat-timing flat-timing-bad clock-insertion clock-insertion-bad; do
  step $target make $target THREADS=$threads
done

# Build release 1.1 on both levels, as an ECO on release 1.0's databases, and
# sign each level off
step eco_slice_build make eco-slice THREADS=$threads
step eco_slice_signoff signoff run signoff/ogu_slice_eco.toml --out build/eco/signoff/ogu_slice
step eco_top_build make eco-top THREADS=$threads
step eco_top_signoff signoff run signoff/ogu_top_eco.toml --out build/eco/signoff/ogu_top

# Run the project's own checks on release 1.1
for target in eco-layout-gaps eco-check-resets eco-check-resets-bad eco-scan-check eco-check-floorplan eco-check-one-gate eco-check-vt-share \
    eco-check-ir-share eco-reset-xcheck eco-reset-xcheck-bad eco-reset-xcheck-ray-bad eco-unit eco-unit-bad eco-bench-bad \
    eco-flat-timing eco-clock-insertion; do
  step $target make $target THREADS=$threads
done

# Build release 1.2 on both levels, as an ECO on release 1.1's databases,
# sign each level off, and run the project's own checks on it
step eco12_slice_build make eco12-slice THREADS=$threads
step eco12_slice_signoff signoff run signoff/ogu_slice_eco12.toml --out build/eco12/signoff/ogu_slice
step eco12_top_build make eco12-top THREADS=$threads
step eco12_top_signoff signoff run signoff/ogu_top_eco12.toml --out build/eco12/signoff/ogu_top
for target in eco12-layout-gaps eco12-scan-check eco12-check-floorplan eco12-check-one-gate eco12-check-vt-share eco12-check-ir-share \
    eco12-reset-xcheck eco12-reset-xcheck-bad eco12-reset-xcheck-ray-bad eco12-unit eco12-unit-bad eco12-bench-bad \
    eco12-flat-timing eco12-clock-insertion; do
  step $target make $target THREADS=$threads
done

# Wait for the grade's chain, and show its progress lines
wait $grade_pid
cat $out/grade_chain.txt

# Compare the grade's top pins with release 1.1's final top, built by now
for target in grade-check-pins grade-check-pins-bad; do
  step $target make $target THREADS=$threads
done

# Summarize
passed=$(grep -l passed $out/*.result | wc -l)
failed=$(grep -l failed $out/*.result | wc -l)
for result in $out/*.result; do
  echo "signoff: $(basename $result .result) $(cat $result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
