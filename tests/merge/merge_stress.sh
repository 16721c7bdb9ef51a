#!/usr/bin/env bash
# usage: merge_stress.sh BUILD FIRST_SEED LAST_SEED [RTL_FOLDER]; passes when every seed passes
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
first=$2
last=$3
rtl=${4:-$root/rtl}

mkdir -p "$build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module merge_stress_tb \
    -Mdir "$build/obj" "$root/tests/models/icg.sv" "$rtl/lib/clock_gate.sv" "$rtl/top/record_column.sv" \
    "$rtl/top/record_merge.sv" "$root/tests/merge/merge_stress_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  echo "MERGE STRESS FAIL: build failed, see $build/build.log"
  exit 1
fi

failed=0
worst=0
for seed in $(seq "$first" "$last"); do
  "$build/obj/Vmerge_stress_tb" +seed="$seed" > "$build/seed_$seed.log" 2>&1
  line=$(grep -m 1 -e '^MERGE STRESS' -e '%Error' "$build/seed_$seed.log")
  case "$line" in
    "MERGE STRESS PASS"*)
      wait=${line##* wait }
      wait=${wait%% *}
      [ "$wait" -gt "$worst" ] && worst=$wait
      ;;
    *)
      failed=$((failed + 1))
      echo "${line:-MERGE STRESS FAIL seed $seed: no verdict, see $build/seed_$seed.log}"
      ;;
  esac
done
runs=$((last - first + 1))
if [ "$failed" -ne 0 ]; then
  echo "MERGE STRESS FAIL: $failed of $runs seeds failed"
  exit 1
fi
echo "MERGE STRESS PASS: $runs seeds, longest wait $worst cycles of m_axis_tready high"
