#!/usr/bin/env bash
# Integrator preset probe on the patched RTL
set -euo pipefail
cd "$(dirname "$0")/.."

src=${PRESET_PROBE_SOURCE:-build/eco2/src}
design=${PRESET_PROBE_DESIGN:-designs/peregrine_fpi_eco2.json}
out=${PRESET_PROBE_OUT:-build/preset_probe}
run=${PRESET_PROBE_RUN:-+test=skew_preset +seed=5}
jobs=${PRESET_PROBE_JOBS:-2}
mkdir -p "$out"

# Take the design's files from the release's design file, with the patched ones from $src
files=$(python3 -c '
import json, re, sys
design = json.load(open(sys.argv[2]))
src = sys.argv[1]
for name in design["files"] + design["bench"]["files"]:
    print(re.sub(r"^build/eco[0-9]+/src", src, name))
' "$src" "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Model the four kit cells that the RTL's wrappers place
# The gate's latch is open while the clock is low, as in the kit's model.
cat >"$out/cells.sv" <<'CELLS'
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module BUFx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = A;
endmodule
module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
CELLS

# Build the bench under the probe, as the sign-off command builds the bench
echo "preset_probe: building on $src"
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
  --Mdir "$out/obj" --top-module preset_probe_tb -o probe \
  -I"$src/tb" "$out/cells.sv" sim/fpi_sram_probe_pkg.sv sim/fakeregfile_128x64.sv $files "$src/tb/preset_probe_tb.sv" >"$out/build.log" 2>&1 || {
  tail -n 20 "$out/build.log"
  echo "preset_probe: FAIL (build)"
  exit 1
}

# Run the preset test and judge the bench's verdict and the probe's
echo "preset_probe: running $run"
start=$(date +%s)
# shellcheck disable=SC2086
"$out/obj/probe" $run +period_ns="$period" >"$out/run.log" 2>&1 || true
echo "preset_probe: run took $(($(date +%s) - start)) s"
grep -E "MISMATCH|^PROBE|^BENCH" "$out/run.log" || true
if grep -qx "BENCH PASS" "$out/run.log" && grep -qx "PROBE PASS" "$out/run.log" && ! grep -q "PROBE FAIL" "$out/run.log"; then
  echo "preset_probe: PASS"
else
  echo "preset_probe: FAIL, see $out/run.log"
  exit 1
fi
