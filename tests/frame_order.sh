#!/usr/bin/env bash
# Sign-off's benches may not reach inside the design, so the frame order checker is bound here, on
# the RTL only. Netlists have no defect_queue, and their bench logs say "frame order: not checked".
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source=$root
build=${FRAME_ORDER_BUILD:-$root/build/frame_order}
threads=4
period_ns=0.88889

cd "$root" || exit 1
rm -rf "$build"
mkdir -p "$build/logs"

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}
mapfile -t tile_rtl < <(design_files designs/thin_tile.json)
mapfile -t top_rtl < <(design_files designs/merlot_aoi.json)

# build NAME TOP RTL_FOLDER BENCH RTL_FILES...
build_bench() {
  local name=$1 top=$2 rtl=$3 bench=$4
  shift 4
  local files=("$source/tests/models/icg.sv")
  for file in "$@"; do
    files+=("$rtl/$file")
  done
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module "$top" \
      -Mdir "$build/$name" "${files[@]}" "$source/tb/frame_order.sv" "$source/tb/frame_order_bind.sv" \
      "$source/tb/$bench" > "$build/$name.log" 2>&1; then
    grep -m 10 '%Error' "$build/$name.log"
    echo "build $name failed, see $build/$name.log"
    exit 1
  fi
}

# run BINARY NAME PLUSARGS: the log's name, then 0 when the run passes with the checker bound
run_bench() {
  local binary=$1 name=$2 plusargs=$3
  local log="$build/logs/$(echo "$name" | sed 's/[^A-Za-z0-9.=,_-]/_/g').log"
  local arguments
  read -r -a arguments <<< "$plusargs"
  "$binary" "${arguments[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  local status=$?
  RUN_LOG=$log
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' "$log" \
    && grep -q '^frame order: [0-9]' "$log"
}

mapfile -t top_runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  designs/merlot_aoi.json)
mapfile -t tile_runs < <(python3 -c 'import sys, tomllib; print("\n".join(tomllib.load(open(sys.argv[1], "rb"))["extra_bench"][0]["plusargs"]))' \
  signoff/thin_tile.toml)

build_bench top merlot_tb "$source" merlot_tb.sv "${top_rtl[@]}"
build_bench tile thin_tile_tb "$source" thin_tile_tb.sv "${tile_rtl[@]}"

failed=0
for binary in top tile; do
  if [ "$binary" = top ]; then runs=("${top_runs[@]}"); else runs=("${tile_runs[@]}"); fi
  for plusargs in "${runs[@]}"; do
    name="$binary,$(echo "$plusargs" | sed 's/ *+cases=[^ ]*//; s/^+//; s/ +/,/g')"
    if run_bench "$build/$binary/V$( [ "$binary" = top ] && echo merlot_tb || echo thin_tile_tb)" "$name" "$plusargs"; then
      printf '%-58s PASS  %s\n' "$name" "$(grep '^frame order: [0-9]' "$RUN_LOG" | head -n 1 | cut -d' ' -f3-)"
    else
      failed=$((failed + 1))
      printf '%-58s FAIL  %s\n' "$name" "$(grep -m 1 -e '%Error' -e 'BENCH FAIL' -e 'frame order: not' "$RUN_LOG")"
    fi
  done
done

# bad inputs, each must end a run on the checker's message
wanted='frame order: .*first row of a frame taken before the end-of-frame record'

# the feeders send STAGES + 1 flush rows instead of STAGES + 3
mkdir -p "$build/short_flush"
cp -r "$source/rtl" "$build/short_flush/"
sed -i 's/FLUSH_ROWS = STAGES + 3;/FLUSH_ROWS = STAGES + 1;/' "$build/short_flush/rtl/top/strip_feeder.sv"
if ! grep -q 'FLUSH_ROWS = STAGES + 1;' "$build/short_flush/rtl/top/strip_feeder.sv"; then
  echo "bad input short_flush: the feeder's flush row count was not found"
  failed=$((failed + 1))
else
  build_bench short_flush_top merlot_tb "$build/short_flush" merlot_tb.sv "${top_rtl[@]}"
  run_bench "$build/short_flush_top/Vmerlot_tb" "bad,short_flush,test=pass_change" \
    "+test=pass_change +cases=$source/tests/cases"
  if grep -q "$wanted" "$RUN_LOG"; then
    printf '%-58s CAUGHT  %s\n' "bad,short_flush,test=pass_change" "$(grep -m 1 "$wanted" "$RUN_LOG" | sed 's/^.*frame order: //')"
  else
    printf '%-58s MISSED  %s\n' "bad,short_flush,test=pass_change" "$(grep -v '^- ' "$RUN_LOG" | tail -n 1)"
    failed=$((failed + 1))
  fi
fi

# the tile's case with STAGES + 1 flush rows after each frame
mkdir -p "$build/short_case/cases"
cp -r "$source/model" "$build/short_case/"
sed -i 's/^FLUSH_ROWS = model.STAGES + 3$/FLUSH_ROWS = model.STAGES + 1/' "$build/short_case/model/gen_cases.py"
if ! grep -q '^FLUSH_ROWS = model.STAGES + 1$' "$build/short_case/model/gen_cases.py" \
    || ! python3 "$build/short_case/model/gen_cases.py" --output "$build/short_case/cases" > "$build/short_case/gen_cases.log" 2>&1; then
  echo "bad input short_case: the case generator's flush row count was not found or the cases were not written"
  failed=$((failed + 1))
else
  run_bench "$build/tile/Vthin_tile_tb" "bad,short_case,test=tile_pass_change" \
    "+test=tile_pass_change +cases=$build/short_case/cases"
  if grep -q "$wanted" "$RUN_LOG"; then
    printf '%-58s CAUGHT  %s\n' "bad,short_case,test=tile_pass_change" "$(grep -m 1 "$wanted" "$RUN_LOG" | sed 's/^.*frame order: //')"
  else
    printf '%-58s MISSED  %s\n' "bad,short_case,test=tile_pass_change" "$(grep -v '^- ' "$RUN_LOG" | tail -n 1)"
    failed=$((failed + 1))
  fi
fi

echo "netlists: not checked, they have no defect_queue to bind the checker to"
if [ "$failed" -ne 0 ]; then
  echo "FRAME ORDER FAIL: $failed"
  exit 1
fi
echo "FRAME ORDER PASS"
