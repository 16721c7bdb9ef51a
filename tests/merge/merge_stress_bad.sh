#!/usr/bin/env bash
# usage: merge_stress_bad.sh BUILD; the previous fill and the one-cycle fill request must fail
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

copy request record_column.sv "((exposed[t] & next_grant[t]) | request)" "(exposed[t] & next_grant[t])"
bash "$root/tests/merge/merge_stress.sh" "$build/request/run" 1 20 "$build/request/rtl" > "$build/request.log"
if [ $? -eq 0 ] || ! grep -q 'cycles of m_axis_tready high$' "$build/request.log"; then
  echo "FAIL merge_stress: the one-cycle fill request passed, or failed without a record held too long"
  status=1
fi

[ "$status" -eq 0 ] && echo "the previous fill and the one-cycle fill request failed the merge stress test, as they must"
exit "$status"
