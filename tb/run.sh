#!/usr/bin/env bash
# Usage: tb/run.sh [PLUSARGS ...]   (one quoted entry per run; default: every run below)
# BUILD_DIR sets the build folder, RTL_FILES replaces the RTL, LANES builds the design at that many combiner lanes.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=rtl
defines=(-DOUSE_REV_1_2=1)
build=${BUILD_DIR:-$root/build/tb}
period_ns=6.109
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

runs=(
  "+test=workload"
  "+test=idle"
  "+test=core_reset"
  "+test=fab_reset"
  "+test=reset_min +seed=1"
  "+test=reset_min +seed=2"
  "+test=reset_min +seed=3"
  "+test=config"
  "+test=short_burst"
  "+test=stall"
  "+test=malformed"
  "+test=bubbles +seed=3"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# CLOCK GATE MODEL
# The bench check brings its own kit cell models, so a behavioural latch stands in for local runs.
mkdir -p "$build"
cat > "$build/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# BUILD
cd "$root"
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  rtl=("$rtl_dir"/*.sv)
fi
if [ ! -f "${rtl[0]}" ]; then
  echo "no RTL in $rtl_dir" >&2
  exit 1
fi

# LANE COUNT
# The bench instantiates the design without parameters, so a copy of the top in the build folder takes
# LANES as its default. Exactly one line may change.
if [ -n "${LANES:-}" ]; then
  [[ "$LANES" =~ ^[1-4]$ ]] || { echo "LANES must be 1 to 4, not $LANES" >&2; exit 1; }
  mkdir -p "$build/lanes"
  found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = ouse_acq.sv ]; then
      sed "s/^\(  parameter int LANES = \)2\$/\1$LANES/" "${rtl[$i]}" > "$build/lanes/ouse_acq.sv"
      changed=$(diff "${rtl[$i]}" "$build/lanes/ouse_acq.sv" | grep -c '^>' || true)
      if [ "$LANES" != 2 ] && [ "$changed" != 1 ]; then
        echo "LANES: $changed lines of ${rtl[$i]} changed, wanted the one default of LANES" >&2
        exit 1
      fi
      rtl[$i]="$build/lanes/ouse_acq.sv"
      found=$((found + 1))
    fi
  done
  [ "$found" = 1 ] || { echo "LANES: $found copies of ouse_acq.sv in the RTL, wanted one" >&2; exit 1; }
fi
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
  --Mdir "$build/obj" --cc --main --exe --prefix Vbench --top-module ouse_acq_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I"$rtl_dir" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$build/sg13g2_slgcp_1.v" \
  "${rtl[@]}" tb/ouse_acq_tb.sv > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 \
  || { tail -20 "$build/compile.log"; exit 1; }

# RUNS
failures=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v '^- \|^FIGURE \|^SIGNOFF \|^ *$' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    status=pass
  else
    status=FAIL
    failures=$((failures + 1))
  fi
  printf '%-32s %-5s %6.1f s  %s\n' "$name" "$status" "$seconds" "$(grep -h '^FIGURE\|BENCH FAIL' "$log" | head -1)"
done
printf 'total %.1f s, %d failed\n' "$total" "$failures"
[ "$failures" -eq 0 ]
