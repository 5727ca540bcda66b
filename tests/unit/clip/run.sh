#!/bin/sh
# Build and run the saturation status unit bench; CLIP_BUILD moves its build folder
set -eu

repository=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$repository"
build=${CLIP_BUILD:-$repository/build/clip}
mkdir -p "$build"

verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_clip_status -Mdir "$build/obj" \
  rtl/fde_clip_status.sv tests/unit/clip/tb_clip_status.sv > "$build/verilator.log" 2>&1 \
  || { echo "build failed, see $build/verilator.log"; exit 1; }

status=0
for seed in 1 2; do
  "$build/obj/Vtb_clip_status" "+seed=$seed" > "$build/seed$seed.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR)|%Error|Assertion" "$build/seed$seed.log" | head -20
  grep -q "^PASS" "$build/seed$seed.log" || status=1
done
exit $status
