#!/bin/bash
# Top-level bench with the checkers bound inside search_ctrl, reg_file and reg_sync, over every run of the bench.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SIM_BUILD:-$root/build/sims}/whitebox
mkdir -p "$build"
cd "$root"

mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DDMVD_WHITEBOX --top-module dmvd_tb -Mdir "$build/obj" -o bench \
  rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv \
  tests/loop/ICGx1_ASAP7_75t_R.sv tests/whitebox/DFFASRHQNx1_ASAP7_75t_R.sv \
  "${sources[@]}" tb/dmvd_tb.sv tests/whitebox/snapshot_check.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "whitebox FAILED: the bench does not build"
  exit 1
}

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr ' +=' '___')
  # A run passes on a zero exit with the bench's own verdict line.
  if "$build/obj/bench" $run > "$build/$name.log" 2>&1 && grep -q "^BENCH PASS" "$build/$name.log"; then
    echo "pass $run"
  else
    echo "FAIL $run: $(tail -n 1 "$build/$name.log")"
    failed=$((failed + 1))
  fi
done

if ((failed)); then
  echo "whitebox FAILED: $failed of ${#runs[@]} runs"
  exit 1
fi
echo "whitebox: ${#runs[@]} runs pass"
