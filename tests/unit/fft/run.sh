#!/bin/sh
# Build and run the FFT unit bench at each word length given (default 12 and 13)
set -eu

repository=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$repository"

status=0
for word_bits in ${*:-12 13}; do
  build=build/fft/w$word_bits
  mkdir -p "$build"
  sed "s/WORD_BITS = [0-9]*/WORD_BITS = $word_bits/" rtl/fde_pkg.sv > "$build/fde_pkg.sv"

  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module fde_fft_tb -Mdir "$build/obj" \
    "$build/fde_pkg.sv" rtl/fde_clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.sv \
    rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeram7_64x28.sv \
    rtl/fde_ram_delay.sv rtl/fde_ram_twiddle.sv \
    rtl/fde_sdf_input.sv rtl/fde_sdf_flop_delay.sv rtl/fde_sdf_ram_delay.sv \
    rtl/fde_sdf_butterfly.sv rtl/fde_sdf_twiddle_constants.sv rtl/fde_sdf_twiddle.sv \
    rtl/fde_fft.sv rtl/fde_ifft.sv tests/unit/fft/fde_fft_tb.sv > "$build/verilator.log" 2>&1

  for unit in fft ifft chain; do
    python3 tests/unit/fft/make_vectors.py --unit "$unit" --word-bits "$word_bits" --out "$build/$unit"
    "$build/obj/Vfde_fft_tb" "+vectors=$build/$unit" "+unit=$unit" > "$build/$unit.log" 2>&1 || true
    grep -E "^(PASS|FAIL|ERROR|segment|latency)|%Error|Assertion" "$build/$unit.log" | head -20
    grep -q "^PASS" "$build/$unit.log" || status=1
  done
done
exit $status
