#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
design=$root/designs/merlot_aoi.json
threads=4
period_ns=0.88889

cd "$root" || exit 1
mkdir -p "$build/logs"

# sources and runs from the design file
mapfile -t sources < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ "${#sources[@]}" -eq 0 ] || [ "${#runs[@]}" -eq 0 ]; then
  echo "no sources or runs in $design"
  exit 1
fi

# build
if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module merlot_tb -Mdir "$build/obj" \
    tests/models/icg.sv "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# runs
passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/logs/$(echo "$name" | sed 's/[^A-Za-z0-9.]/_/g').log
  read -r -a arguments <<< "$run"
  run_start=$(date +%s.%N)
  "$build/obj/Vmerlot_tb" "${arguments[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-60s PASS %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log")
    printf '%-60s FAIL %6.2f s  %s\n' "$name" "$seconds" "${reason:-no BENCH PASS line}"
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'simulation %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
