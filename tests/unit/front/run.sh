#!/usr/bin/env bash
# Builds and runs the front-end unit benches in Verilator; prints one line per failing run and a total.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FRONT_BUILD:-$root/build/front}
jobs=${FRONT_JOBS:-4}
mkdir -p "$build"
cd "$root"

common="rtl/fde_pkg.sv rtl/fde_clock_gate.sv rtl/fde_reset_sync.sv tests/models/ICGx1_ASAP7_75t_R.sv"
receive="rtl/fde_rx_fifo.sv rtl/fde_rx.sv rtl/fde_deframer.sv tests/unit/front/band_source.sv"
overlap="rtl/macros/fakeregfile_128x64.sv rtl/fde_ram_overlap.sv rtl/fde_overlap.sv"
jitter=tests/unit/front/fde_sync_jitter.sv

# The jitter builds replace the two-flop synchronizer with a model whose changed bits may arrive a cycle late.
build_bench() {
  local name=$1 top=$2
  shift 2
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module "$top" -j "$jobs" --Mdir "$build/$name" -o "$top" "$@" > "$build/$name.log" 2>&1 \
    || { echo "build of $name failed, see $build/$name.log"; exit 1; }
}

build_bench receiver tb_receiver $common rtl/fde_sync.sv $receive tests/unit/front/tb_receiver.sv
build_bench receiver_jitter tb_receiver $common $jitter $receive tests/unit/front/tb_receiver.sv
build_bench overlap tb_overlap $common rtl/fde_sync.sv $receive $overlap tests/unit/front/tb_overlap.sv
build_bench overlap_jitter tb_overlap $common $jitter $receive $overlap tests/unit/front/tb_overlap.sv
build_bench regport tb_regport $common rtl/fde_sync.sv rtl/fde_clip_status.sv rtl/fde_regport.sv tests/unit/front/tb_regport.sv
build_bench capture_bus tb_capture_bus $common rtl/fde_capture_bus.sv tests/unit/front/tb_capture_bus.sv

runs=$build/runs.txt
: > "$runs"

# receiver and deframer: frame start on either edge, lane skew, both rates, several core clock phases
for scenario in lock lockloss; do
  for parity in 0 1; do
    for ui in 1111 1068; do
      for skew in 0 250; do
        for phase in 0 613; do
          echo "receiver/tb_receiver +scenario=$scenario +parity=$parity +ui=$ui +skew=$skew +core_phase=$phase +seed=$((parity + skew + phase))" >> "$runs"
        done
      done
    done
  done
done

# FIFO flush: each reset alone at its minimum width, at random times
for scenario in rxreset corereset; do
  for seed in 1 2 3 4 5 6 7 8; do
    for ui in 1111 1068; do
      echo "receiver_jitter/tb_receiver +scenario=$scenario +seed=$seed +ui=$ui +parity=$((seed % 2)) +skew=200 +core_phase=$((seed * 211 % 1000)) +resets=8" >> "$runs"
    done
  done
done

# overlap: band skew up to one forwarded-clock period, both lock orders, both frame start edges
for scenario in record early rxreset lockloss; do
  for seed in 1 2 3 4 5 6; do
    for skew in -2222 -1100 0 1100 2222; do
      ui=$((seed % 2 ? 1111 : 1068))
      echo "overlap_jitter/tb_overlap +scenario=$scenario +seed=$seed +ui=$ui +band_skew=$skew +parity_a=$((seed % 2)) +parity_b=$((seed / 2 % 2)) +late=$((seed % 3)) +core_phase=$((seed * 97 % 1000))" >> "$runs"
    done
  done
done
for seed in 1 2 3 4; do
  echo "overlap/tb_overlap +scenario=record +seed=$seed +ui=1111 +band_skew=$((seed * 500 - 1000)) +late=$((seed % 3))" >> "$runs"
done

# overlap at the capacity rate, with the input swinging faster and slower than the block reader
for seed in 1 2 3 4; do
  for wobble in 20 40; do
    echo "overlap_jitter/tb_overlap +scenario=record +seed=$seed +ui=1068 +wobble=$wobble +blocks=40 +limit_us=100 +band_skew=$((seed * 1100 - 2750))" >> "$runs"
  done
done

for seed in 1 2 3 4; do
  echo "regport/tb_regport +seed=$seed" >> "$runs"
  echo "capture_bus/tb_capture_bus +seed=$seed" >> "$runs"
done

run_one() {
  local binary=$1
  shift
  local top=${binary#*/}
  local log
  log=$(timeout 300 "$FRONT_BUILD_DIR/${binary%/*}/$top" "$@" 2>&1)
  if grep -q '^PASS' <<< "$log"; then
    echo "pass"
  else
    echo "fail $binary $*"
    grep -E 'ERROR|Error|Fatal' <<< "$log" | head -3 | sed 's/^/    /'
  fi
}
export -f run_one
export FRONT_BUILD_DIR=$build

results=$(xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$runs")
grep -v '^pass$' <<< "$results"
passed=$(grep -c '^pass$' <<< "$results")
failed=$(grep -c '^fail' <<< "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
