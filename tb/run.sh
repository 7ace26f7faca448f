#!/bin/sh
# ============================================================================
# run.sh : build and run the testbench with Verilator
# ============================================================================
set -eu
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb}
threads=${BENCH_THREADS:-4}
period_ns=0.94
mkdir -p "$out/models" "$out/logs"

# Kit models
# The kit's fakeram models OR each write into the old word, so a corrected
# copy is built here. A model under rtl/models/ takes precedence.
kit=$FLOW_HOME/platforms/asap7/verilog
models=""
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  if [ -f "rtl/models/$macro.v" ]; then
    models="$models rtl/models/$macro.v"
  else
    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$macro.v" > "$out/models/$macro.v"
    models="$models $out/models/$macro.v"
  fi
done
if [ -f rtl/models/fakeregfile_64x64.v ]; then
  models="$models rtl/models/fakeregfile_64x64.v"
fi
cat > "$out/models/ICGx1_ASAP7_75t_R.v" <<'EOF'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latch;
  always @(*)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
models="$models $out/models/ICGx1_ASAP7_75t_R.v"

# Build, with DESIGN_FILES in place of design.json's RTL list if it is set
design=${DESIGN_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
# The window and slice monitors bind into the RTL's own modules, so they are
# built here and kept out of design.json's bench, which also runs on netlists.
bench="tb/dfu_ref_model.sv tb/dfu_lane_driver.sv tb/dfu_scoreboard.sv tb/dfu_l2_model.sv
       tb/dfu_axi_master.sv tb/dfu_texel_agent.sv tb/dfu_tb.sv tb/dfu_window_monitor.sv
       tb/dfu_slice_monitor.sv"
verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint \
  -Wno-style --timescale 1ns/1ps --top-module dfu_tb -Mdir "$out/obj" -o dfu_tb \
  $bench $models $design > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

# Runs: the arguments, else every run in design.json
if [ $# -eq 0 ]; then
  python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
    > "$out/runs.txt"
else
  printf '%s\n' "$@" > "$out/runs.txt"
fi

status=0
start=$(date +%s.%N)
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/dfu_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  [ -n "$verdict" ] || verdict="no verdict"
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
done < "$out/runs.txt"
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
exit $status
