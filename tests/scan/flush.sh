#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
here=$root/tests/scan
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2
lane_results=$root/build/vtx_lane/results/ihp-sg13g2/vtx_lane/base
chip_results=$root/build/vtx_chip/results/ihp-sg13g2/vtx_chip/base
chip_logs=$root/build/vtx_chip/logs/ihp-sg13g2/vtx_chip/base

netlists=()
top=""
chains=()
clocks=()
holds=()
liberties=("$kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
blackboxes=()
models=("$here/sg13g2_slgcp_1.sv")
database=""
stitch=""
limit=1000
level=custom

usage() {
  cat <<'TEXT'
tests/scan/flush.sh [lane|chip] [options]
  --netlist FILE      netlist holding the top module (repeat for its blocks)
  --top NAME          module to test
  --chain IN,OUT[,N]  chain from port or net IN to OUT, N flops if known
  --clock PORT        port driven from the tester clock
  --hold PORT=VALUE   input held during the flush (other inputs are 0)
  --liberty FILE      Liberty read for cell models besides the standard cells
  --blackbox FILE     Liberty read for ports only (outputs left undriven)
  --model FILE        Verilog model read as it is
  --database ODB      expected lengths from the floorplan check on ODB (its chain N is chain N,
                      at the chip ODB is the lane's and gives the lane chains)
  --stitch LOG        chip only: log of the stitch step, which with the netlist gives the
                      chain list and the lengths of the top's chains
  --limit N           longest chain to measure (default 1000)
  --work DIR          build folder (default build/own_checks/scan_LEVEL)
TEXT
}

# LEVELS
case "${1:-}" in
  lane)
    level=lane
    shift
    top=vtx_lane
    default_netlists=("$lane_results/6_final.v")
    default_database=$lane_results/6_final.odb
    default_stitch=""
    for chain in 0 1 2 3; do
      chains+=("scan_in[$chain],scan_out[$chain]")
    done
    clocks=(clk_core clk_link)
    holds=(test_mode=1 scan_en=1 rst_n=1 rst_part_n=1)
    ;;
  chip)
    level=chip
    shift
    top=vtx_chip
    default_netlists=("$chip_results/6_final.v" "$lane_results/6_final.v")
    default_database=$lane_results/6_final.odb
    default_stitch=$chip_logs/3_3_place_gp.log
    floorplan_level=vtx_lane
    inputs=()
    for bit in $(seq 0 23); do
      inputs+=("pix_rgb[$bit]")
    done
    inputs+=(pix_de pix_hsync pix_vsync)
    for chain in $(seq 0 26); do
      chains+=("${inputs[$chain]},link_data[$chain]")
    done
    clocks=(clk_core clk_pix clk_link)
    holds=(test_mode=1 scan_en=1 rst_n=1)
    blackboxes+=("$kit/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib")
    models+=("$here/sg13g2_io_pads.sv")
    ;;
esac
custom_chains=0
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlists+=("$2") ;;
    --top) top=$2 ;;
    --chain)
      [ $custom_chains -eq 0 ] && chains=()
      custom_chains=1
      chains+=("$2")
      ;;
    --clock) clocks+=("$2") ;;
    --hold) holds+=("$2") ;;
    --liberty) liberties+=("$2") ;;
    --blackbox) blackboxes+=("$2") ;;
    --model) models+=("$2") ;;
    --database) database=$2 ;;
    --stitch) stitch=$2 ;;
    --limit) limit=$2 ;;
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
  if [ -z "$database" ] && [ -n "$default_database" ] && [ -f "$default_database" ]; then
    database=$default_database
  fi
  stitch=${stitch:-$default_stitch}
fi
work=${work:-$root/build/own_checks/scan_$level}

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# INPUTS AND TOOLS
[ -n "$top" ] || fail "arguments: no top module"
[ ${#netlists[@]} -gt 0 ] || fail "arguments: no netlist"
[ ${#chains[@]} -gt 0 ] || fail "arguments: no chain"
for file in "${netlists[@]}" "${liberties[@]}" "${blackboxes[@]}" "${models[@]}" "$here/flush_bench.sv"; do
  [ -r "$file" ] || fail "inputs: cannot read $file"
done
for tool in verilator yosys tclsh; do
  command -v $tool > /dev/null || fail "tools: $tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# EXPECTED LENGTHS
# The floorplan check traces each chain through the database and prints its length.
expected=()
sources=()
if [ -n "$database" ]; then
  [ -r "$database" ] || fail "inputs: cannot read $database"
  command -v openroad > /dev/null || fail "tools: openroad not found"
  LEVEL=${floorplan_level:-$top} DATABASE=$database openroad -threads 4 -exit -no_init flow/check_floorplan.tcl \
    > "$work/check_floorplan.log" 2>&1
fi
traced_length() {
  length=$(sed -n "s/^[A-Z]* scan chain $1: \([0-9]*\) flops.*/\1/p" "$work/check_floorplan.log")
  echo "${length:-missing}"
}
if [ -n "$database" ] && [ $level != chip ]; then
  for index in "${!chains[@]}"; do
    expected[$index]=$(traced_length $index)
  done
fi

# CHIP CHAINS
# The stitched netlist and the stitch report decide which pins carry a chain. A pin whose
# tap is still tied and which the report leaves out is a spare, and is flushed only to see
# that nothing arrives.
kinds=()
taps=()
if [ $level = chip ] && [ $custom_chains -eq 0 ]; then
  [ -n "$stitch" ] || fail "arguments: no stitch report (--stitch) for ${netlists[0]}"
  tclsh "$here/chip_chains.tcl" "${netlists[0]}" "$stitch" ${#chains[@]} > "$work/chains.txt" 2> "$work/chains.log" \
    || fail "chain list: $(head -1 "$work/chains.log")"
  while read -r index kind first second; do
    kinds[$index]=$kind
    case $kind in
      lane)
        [ -n "$database" ] || continue
        length=$(traced_length $first)
        if [ $length = missing ]; then
          expected[$index]=missing
        else
          expected[$index]=$((length * second))
        fi
        sources[$index]="the lane floorplan check"
        [ $second -gt 1 ] && sources[$index]="$second lanes' chain $first in the lane floorplan check"
        ;;
      stitched | cut)
        expected[$index]=$first
        sources[$index]="the stitch report"
        taps[$index]=$second
        ;;
      spare | unlisted)
        taps[$index]=$first
        ;;
    esac
  done < "$work/chains.txt"
  [ ${#kinds[@]} -eq ${#chains[@]} ] || fail "chain list: ${#kinds[@]} of ${#chains[@]} chains in $work/chains.txt"
fi
for index in "${!chains[@]}"; do
  length=$(echo "${chains[$index]}" | cut -s -d, -f3)
  if [ -n "$length" ]; then
    expected[$index]=$length
    sources[$index]=""
  fi
done

# CELL MODELS
# read_liberty leaves out the clock gate, whose model is in this folder.
{
  for liberty in "${liberties[@]}"; do
    echo "read_liberty -ignore_miss_func -overwrite $liberty"
  done
  for liberty in "${blackboxes[@]}"; do
    echo "read_liberty -lib -overwrite $liberty"
  done
  echo "write_verilog -noattr $work/cells.v"
  echo "write_verilog -noattr -blackboxes $work/boxes.v"
} > "$work/cells.ys"
yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || fail "cells: yosys failed, see $work/cells.log"

# BENCH
arguments=(-output "$work/flush_top.sv" -netlist "${netlists[0]}" -top "$top" -limit "$limit")
for clock in "${clocks[@]}"; do
  arguments+=(-clock "$clock")
done
for hold in "${holds[@]}"; do
  arguments+=(-hold "$hold")
done
for chain in "${chains[@]}"; do
  arguments+=(-chain "$(echo "$chain" | cut -d, -f1,2)")
done
tclsh "$here/flush_top.tcl" "${arguments[@]}" > "$work/flush_top.log" 2>&1 \
  || fail "bench: $(head -1 "$work/flush_top.log")"

# BUILD AND RUN
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign fast --x-initial fast --timescale 1ns/1ps -CFLAGS -O1 --top-module flush_top -Mdir "$work/obj" \
  "$work/flush_top.sv" "$here/flush_bench.sv" "${netlists[@]}" "$work/cells.v" "$work/boxes.v" "${models[@]}" \
  > "$work/verilator.log" 2>&1 || fail "build: verilator failed, see $work/verilator.log"
"$work/obj/Vflush_top" > "$work/flush.log" 2>&1 || fail "simulation: exit $?, see $work/flush.log"

# REPORT
passed=0
failed=0
spares=0
for index in "${!chains[@]}"; do
  name="chain $index ($(echo "${chains[$index]}" | cut -d, -f1) to $(echo "${chains[$index]}" | cut -d, -f2))"
  line=$(grep "^chain $index " "$work/flush.log")
  length=$(echo "$line" | awk '{print $4}')
  errors=$(echo "$line" | awk '{print $6}')
  first=$(echo "$line" | awk '{print $8}')
  cycles=$(echo "$line" | awk '{print $10}')
  want=${expected[$index]:-}
  kind=${kinds[$index]:-}
  tap=${taps[$index]:-}
  from=""
  [ -n "${sources[$index]:-}" ] && from=" from ${sources[$index]}"
  flops="$length flops"
  [ "$length" = 1 ] && flops="1 flop"
  if [ -z "$line" ]; then
    result="FAIL $name: no result from the simulation"
  elif [ "$kind" = spare ] && [ "$length" -lt 0 ]; then
    result="SPARE $name: no chain, as $tap is tied and the stitch report leaves it out, and nothing arrived"
  elif [ "$kind" = spare ]; then
    result="FAIL $name: $tap is tied and the stitch report has no chain $index, yet the walking one arrived after $length cycles"
  elif [ "$length" -lt 0 ]; then
    result="FAIL $name: the walking one did not arrive within $limit cycles"
  elif [ "$errors" -ne 0 ]; then
    result="FAIL $name: $flops, $errors of $cycles cycles differ from the pattern, first at cycle $first"
  elif [ "$want" = missing ]; then
    result="FAIL $name: $flops, but the floorplan check gives no length (see $work/check_floorplan.log)"
  elif [ -z "$want" ]; then
    result="PASS $name: $flops, output matched the input for $cycles cycles, no expected length"
  elif [ "$length" -ne "$want" ]; then
    result="FAIL $name: $flops, expected $want$from"
  else
    result="PASS $name: $flops as expected$from, output matched the input for $cycles cycles"
  fi

  # A tap that disagrees with the stitch report fails the chain whatever the flush gave.
  if [ "$kind" = cut ]; then
    result="FAIL ${result#* }, and $tap is tied although the stitch report gives $want flops"
  elif [ "$kind" = unlisted ]; then
    result="FAIL ${result#* }, and $tap is driven although the stitch report has no chain $index"
  fi
  case "$result" in
    PASS*) passed=$((passed + 1)) ;;
    SPARE*) spares=$((spares + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  echo "$result"
done
if [ $spares -gt 0 ]; then
  plural=s
  [ $spares -eq 1 ] && plural=""
  echo "$passed passed, $failed failed, $spares unused spare$plural"
else
  echo "$passed passed, $failed failed"
fi
[ $failed -eq 0 ]
