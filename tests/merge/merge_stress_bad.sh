#!/usr/bin/env bash
# usage: merge_stress_bad.sh BUILD; the fill of release 1.7.1 and a fill held behind a leaving record must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1

# copy NAME FILE TEXT REPLACEMENT: the rtl with TEXT, which must occur once, replaced
copy() {
  rm -rf "$build/$1" && mkdir -p "$build/$1/rtl" && cp -r "$root/rtl/lib" "$root/rtl/top" "$build/$1/rtl/" || exit 1
  python3 - "$build/$1/rtl/top/$2" "$3" "$4" <<'PYTHON' || exit 1
import sys
path, text, replacement = sys.argv[1:4]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"{path}: '{text}' occurs {source.count(text)} times, 1 expected")
open(path, "w").write(source.replace(text, replacement))
PYTHON
}

status=0
copy fill record_merge.sv "assign exposed[i] = out_valid & (~out_tile_n != 3'(i));" "assign exposed[i] = 1'b0;"
bash "$root/tests/merge/merge_stress.sh" "$build/fill/run" 1 20 "$build/fill/rtl" > "$build/fill.log"
if [ $? -eq 0 ] || ! grep -q 'Assertion failed' "$build"/fill/run/seed_*.log; then
  echo "FAIL merge_stress: the previous fill passed, or failed without a record-count assertion"
  status=1
fi

copy held record_merge.sv "assign stalled = out_valid & ~m_axis_tready;" "assign stalled = out_valid;"
bash "$root/tests/merge/merge_stress.sh" "$build/held/run" 1 20 "$build/held/rtl" > "$build/held.log"
if [ $? -eq 0 ] || ! grep -q 'cycles of m_axis_tready high$' "$build/held.log"; then
  echo "FAIL merge_stress: the fill held behind a leaving record passed, or failed without a record held too long"
  status=1
fi

[ "$status" -eq 0 ] && echo "the fill of release 1.7.1 and the fill held behind a leaving record failed the merge stress test, as they must"
exit "$status"
