#!/bin/bash
# Rebuilt release files against their recorded checksums. A GDS file is
# summed with the dates of its library and structures zeroed
# (scripts/gds_sum.py), since the stream writer stamps the time of writing;
# every other file byte for byte. Lines that start with # are comments.

cd "$(dirname "$0")/.."
list=${1:-runs/release_1_0.sha256}
build=${BUILD_DIR:-build}

# Compare each file that the list names, found under the build folder
[ -f "$list" ] || { echo "check: release_files FAIL $list is missing"; exit 1; }
count=0
failures=0
while read -r sum file; do
  [ -z "$sum" ] && continue
  [ "${sum#\#}" != "$sum" ] && continue
  count=$((count + 1))
  if [ ! -f "$build/$file" ]; then
    echo "check: release_files FAIL $build/$file is missing"
    failures=$((failures + 1))
    continue
  fi
  case $file in
    *.gds)
      actual=$(python3 scripts/gds_sum.py "$build/$file" | cut -d' ' -f1)
      if [ -z "$actual" ]; then
        echo "check: release_files FAIL $build/$file could not be read as GDS"
        failures=$((failures + 1))
        continue
      fi
      ;;
    *)
      actual=$(sha256sum "$build/$file" | cut -d' ' -f1)
      ;;
  esac
  if [ "$actual" = "$sum" ]; then
    echo "release_files: $file matches"
  else
    echo "check: release_files FAIL $file differs from the released one"
    failures=$((failures + 1))
  fi
done < "$list"
[ $count -gt 0 ] || { echo "check: release_files FAIL $list names no file"; exit 1; }
[ $failures -eq 0 ] || exit 1
echo "check: release_files PASS $count files of $list are identical to the released ones (GDS apart from its dates)"
