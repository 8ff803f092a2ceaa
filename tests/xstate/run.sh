#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
here=$root/tests/xstate
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2
lane_results=$root/build/vtx_lane/results/ihp-sg13g2/vtx_lane/base
chip_results=$root/build/vtx_chip/results/ihp-sg13g2/vtx_chip/base

netlists=()
top=""
clocks=()
resets=()
holds=()
watched=()
kit_models=("$kit/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
models=("$kit/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v")
reset_cycles=20
cycles=1000
level=custom

usage() {
  cat <<'TEXT'
tests/xstate/run.sh [lane|chip] [options]
  --netlist FILE       netlist holding the top module (repeat for its blocks)
  --top NAME           module to simulate
  --clock PORT=PERIOD  free-running clock, period in ns (the first paces the run)
  --reset PORT         active-low reset, low from the start until released
  --hold PORT=VALUE    input held at VALUE (other inputs are 0)
  --watch PORT         output that must never be X or Z after the reset
  --kit-model FILE     kit cell models, read with a delay on Q
  --model FILE         Verilog model read as it is
  --reset-cycles N     cycles of the first clock in reset (default 20)
  --cycles N           cycles checked after the reset (default 1000)
  --work DIR           build folder (default build/own_checks/xstate_LEVEL)
TEXT
}

# LEVELS
case "${1:-}" in
  lane)
    level=lane
    shift
    top=vtx_lane
    default_netlists=("$lane_results/6_final.v")
    clocks=(clk_core=8.695 clk_link=10.0)
    resets=(rst_n rst_part_n)
    holds=(test_mode=0 scan_en=0)
    watched=(rd_en sent abort_ack credit_edge credit_level link_k link_data rd_bank rd_addr)
    ;;
  chip)
    level=chip
    shift
    top=vtx_chip
    default_netlists=("$chip_results/6_final.v" "$lane_results/6_final.v")
    clocks=(clk_core=8.695 clk_pix=15.384 clk_link=10.0)
    resets=(rst_n)
    holds=(test_mode=0 scan_en=0)
    watched=(link_data link_k irq link_clk_fwd)
    kit_models+=("$kit/libs.ref/sg13g2_io/verilog/sg13g2_io.v")
    models+=("$kit/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
      "$kit/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    ;;
esac
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlists+=("$2") ;;
    --top) top=$2 ;;
    --clock) clocks+=("$2") ;;
    --reset) resets+=("$2") ;;
    --hold) holds+=("$2") ;;
    --watch) watched+=("$2") ;;
    --kit-model) kit_models+=("$2") ;;
    --model) models+=("$2") ;;
    --reset-cycles) reset_cycles=$2 ;;
    --cycles) cycles=$2 ;;
    --work) work=$2 ;;
    *)
      usage >&2
      echo "FAIL arguments: unknown option $1"
      echo "0 passed, 1 failed"
      exit 1
      ;;
  esac
  shift 2
done
if [ ${#netlists[@]} -eq 0 ] && [ $level != custom ]; then
  netlists=("${default_netlists[@]}")
fi
work=${work:-$root/build/own_checks/xstate_$level}

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# INPUTS AND TOOLS
[ -n "$top" ] || fail "arguments: no top module"
[ ${#netlists[@]} -gt 0 ] || fail "arguments: no netlist"
[ ${#clocks[@]} -gt 0 ] || fail "arguments: no clock"
[ ${#watched[@]} -gt 0 ] || fail "arguments: no output to watch"
for file in "${netlists[@]}" "${kit_models[@]}" "${models[@]}"; do
  [ -r "$file" ] || fail "inputs: cannot read $file"
done
for tool in iverilog vvp tclsh; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# Icarus rejects the kit's specify blocks, and the delayed copies of the pins
# that their timing checks would drive then stand for the pins themselves.
# Flops and latches get 0.1 ns on Q: with zero delay a flop behind a longer
# clock branch takes its neighbour's new value.
cells=()
for model in "${kit_models[@]}"; do
  copy=$work/$(basename "$model")
  sed -E -e '/^\s*specify\b/,/^\s*endspecify\b/d' -e 's/delayed_//g' \
    -e 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$model" > "$copy"
  cells+=("$copy")
done

# BENCH
arguments=(-output "$work/xstate_top.sv" -netlist "${netlists[0]}" -top "$top"
  -reset_cycles "$reset_cycles" -cycles "$cycles")
for clock in "${clocks[@]}"; do
  arguments+=(-clock "$clock")
done
for reset in "${resets[@]}"; do
  arguments+=(-reset "$reset")
done
for hold in "${holds[@]}"; do
  arguments+=(-hold "$hold")
done
for name in "${watched[@]}"; do
  arguments+=(-watch "$name")
done
tclsh "$here/xstate_top.tcl" "${arguments[@]}" > "$work/xstate_top.log" 2>&1 \
  || fail "bench: $(head -1 "$work/xstate_top.log")"

# BUILD AND RUN
iverilog -g2012 -o "$work/xstate.vvp" -s xstate_top \
  "$work/xstate_top.sv" "${netlists[@]}" "${cells[@]}" "${models[@]}" \
  > "$work/iverilog.log" 2>&1 || fail "build: iverilog failed, see $work/iverilog.log"
vvp -n "$work/xstate.vvp" > "$work/xstate.log" 2>&1 || fail "simulation: exit $?, see $work/xstate.log"

# REPORT
passed=0
failed=0
for name in "${watched[@]}"; do
  line=$(grep "^output $name " "$work/xstate.log")
  samples=$(echo "$line" | awk '{print $4}')
  unknown=$(echo "$line" | awk '{print $6}')
  first=$(echo "$line" | awk '{print $8}')
  value=$(echo "$line" | awk '{print $10}')
  if [ -z "$line" ]; then
    result="FAIL $name: no result from the simulation"
  elif [ "$samples" -eq 0 ]; then
    result="FAIL $name: never sampled"
  elif [ "$unknown" -ne 0 ]; then
    result="FAIL $name: unknown at $unknown of $samples samples, first at $first ns ($value)"
  else
    result="PASS $name: 0 or 1 at every one of $samples samples"
  fi
  case "$result" in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  echo "$result"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
