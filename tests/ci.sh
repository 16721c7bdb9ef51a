#!/usr/bin/env bash
# landing checks: function at both levels, the merge's random test, the proofs, the tile through global placement,
# equivalence of that netlist, early constraint checks and the floorplan check
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/ci
cd "$root" || exit 1
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-24s PASS %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    printf '%-24s FAIL %5d s  (see build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
    tail -n 25 "$out/$name.log" | sed 's/^/    /'
  fi
}

function_run() {
  signoff run "signoff/$1.toml" --only "$2" -j 4 --out "$out/$1_function"
}

# function at both levels, beside the flow
function_run thin_tile lock,design,bench,mutants,coverage > "$out/thin_tile_function.log" 2>&1 &
tile_function=$!
function_run merlot_aoi lock,design,bench,mutants,coverage > "$out/merlot_aoi_function.log" 2>&1 &
top_function=$!

step frame_order make frame-order
step row_rate make row-rate
step merge_stress make merge-stress
step merge_stress_bad make merge-stress-bad
step formal make -j4 formal
step tile_gpl make thin_tile-gpl-ci
step tile_equiv make thin_tile-equiv TILE_EQ_STAGE=3_3_place_gp
step tile_placed make tile-place
step floorplan_tile make check-floorplan-tile
step floorplan_bad make check-floorplan-bad
step tile_early signoff run signoff/thin_tile.toml --early build/flow/thin_tile/thin_tile.placed.def --out "$out/thin_tile_early"
step top_synth make tile-gds tile-views top-synth
step top_early signoff run signoff/merlot_aoi.toml --early build/flow/merlot_aoi/synth/merlot_aoi.v --out "$out/merlot_aoi_early"

wait "$tile_function"
tile_status=$?
wait "$top_function"
top_status=$?
for run in thin_tile:$tile_status merlot_aoi:$top_status; do
  name=${run%:*}
  if [ "${run#*:}" = 0 ]; then
    passed=$((passed + 1))
    printf '%-24s PASS\n' "${name}_function"
  else
    failed=$((failed + 1))
    failures="$failures ${name}_function"
    printf '%-24s FAIL  (see build/ci/%s_function.log)\n' "${name}_function" "$name"
    tail -n 25 "$out/${name}_function.log" | sed 's/^/    /'
  fi
  grep -E '^(PASS|FAIL|OPEN|ERROR)|note: survivor|^SIGNOFF' "$out/${name}_function.log" | sed 's/^/    /'
done

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
