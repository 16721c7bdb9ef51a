#!/usr/bin/env bash
# Sign-off's benches may not reach inside the bench either, so the row rate checker is bound here,
# into the RTL runs of the bench lines that carry +row_rate. Release 1.8's merge must fail it.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${ROW_RATE_BUILD:-$root/build/row_rate}
threads=4
period_ns=0.88889

cd "$root" || exit 1
rm -rf "$build"
mkdir -p "$build/logs"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/merlot_aoi.json)
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  designs/merlot_aoi.json | grep -e '+row_rate\b')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "ROW RATE FAIL: no bench line carries +row_rate"
  exit 1
fi

# build NAME SOURCE_ROOT
build_bench() {
  local files=("$root/tests/models/icg.sv")
  for file in "${rtl[@]}"; do
    files+=("$2/$file")
  done
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module merlot_tb \
      -Mdir "$build/$1" "${files[@]}" "$root/tb/frame_order.sv" "$root/tb/merlot_tb.sv" "$root/tb/row_rate.sv" \
      > "$build/$1.log" 2>&1; then
    grep -m 10 '%Error' "$build/$1.log"
    echo "ROW RATE FAIL: build $1 failed, see $build/$1.log"
    exit 1
  fi
}

# run NAME BINARY PLUSARGS: 0 when the run passes with at least one frame checked
run_bench() {
  local arguments
  RUN_LOG="$build/logs/$1.log"
  read -r -a arguments <<< "$3"
  "$2" "${arguments[@]}" "+period_ns=$period_ns" > "$RUN_LOG" 2>&1
  local status=$?
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$RUN_LOG" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' "$RUN_LOG" \
    && grep -q '^row rate: frame' "$RUN_LOG"
}

build_bench rtl "$root"
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if run_bench "$name" "$build/rtl/Vmerlot_tb" "$plusargs"; then
    printf '%-48s PASS  %s\n' "$name" "$(grep '^row rate: frame' "$RUN_LOG" | tail -n 1 | sed 's/.*, //')"
  else
    failed=$((failed + 1))
    printf '%-48s FAIL  %s\n' "$name" "$(grep -m 1 -e '%Error' -e 'BENCH FAIL' "$RUN_LOG")"
  fi
done

# bad input: release 1.8's fill, which holds a slot back behind every record of another tile and
# stops the grants for a cycle when tile t + 1's grant held it
mkdir -p "$build/release_1_8"
cp -r "$root/rtl" "$build/release_1_8/"
if ! patch -s -p1 -d "$build/release_1_8" < "$root/tests/merge/release_1_8_fill.patch" > "$build/patch.log" 2>&1; then
  echo "bad input release_1_8: tests/merge/release_1_8_fill.patch does not apply, see $build/patch.log"
  failed=$((failed + 1))
else
  build_bench release_1_8 "$build/release_1_8"
  run_bench "bad,release_1_8" "$build/release_1_8/Vmerlot_tb" "${runs[0]}"
  if grep -q '%Error.*row rate: cycle' "$RUN_LOG"; then
    printf '%-48s CAUGHT  %s\n' "bad,release_1_8" "$(grep -m 1 '%Error.*row rate: cycle' "$RUN_LOG" | sed 's/.*row rate: //')"
  else
    printf '%-48s MISSED  %s\n' "bad,release_1_8" "$(grep -v '^- ' "$RUN_LOG" | tail -n 1)"
    failed=$((failed + 1))
  fi
fi

echo "netlists: not checked here; sign-off's gate-level runs compare their records"
if [ "$failed" -ne 0 ]; then
  echo "ROW RATE FAIL: $failed"
  exit 1
fi
echo "ROW RATE PASS"
