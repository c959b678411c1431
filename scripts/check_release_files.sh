#!/bin/bash
# Rebuilt release files against their recorded checksums

cd "$(dirname "$0")/.."
list=${1:-runs/release_1_0.sha256}
build=${BUILD_DIR:-build}

# Compare each file that the list names, found under the build folder
[ -f "$list" ] || { echo "check: release_files FAIL $list is missing"; exit 1; }
count=0
failures=0
while read -r sum file; do
  [ -z "$sum" ] && continue
  count=$((count + 1))
  if [ ! -f "$build/$file" ]; then
    echo "check: release_files FAIL $build/$file is missing"
    failures=$((failures + 1))
    continue
  fi
  actual=$(sha256sum "$build/$file" | cut -d' ' -f1)
  if [ "$actual" = "$sum" ]; then
    echo "release_files: $file matches"
  else
    echo "check: release_files FAIL $file differs from the released one"
    failures=$((failures + 1))
  fi
done < "$list"
[ $count -gt 0 ] || { echo "check: release_files FAIL $list names no file"; exit 1; }
[ $failures -eq 0 ] || exit 1
echo "check: release_files PASS $count files of $list are byte-identical"
