#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
chip=${1:-build/signoff/vtx_chip}
lane=${2:-build/signoff/vtx_lane}
scratch=${3:-build/tests/timing_bad}
passed=0
failed=0

# A case passes when the session exits as expected and prints the expected line. The lines are
# those of the fault put in, because the chip as built may fail other items too.
expect() {
  name=$1
  status_wanted=$2
  line=$3
  script=$4
  shift 4
  env CHIP_RUN=$chip LANE_RUN=$lane MODE=func CORNER=slow REPORTS=$scratch/$name "$@" \
    sta -no_init -exit tests/timing/$script > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq $status_wanted ] && grep -Eq "$line" "$scratch/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: exit $status, $(grep -E "$line" "$scratch/$name.log" | head -1 | cut -c1-140)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no line matching '$line' (see $scratch/$name.log)"
  fi
}

rm -rf "$scratch"
mkdir -p "$scratch"

# BROKEN CONSTRAINTS
cat > "$scratch/setup.sdc" <<'EOF'
set_clock_uncertainty -setup 9.0 [get_clocks clk_core]
EOF
cat > "$scratch/hold.sdc" <<'EOF'
set_clock_uncertainty -hold 3.0 [get_clocks clk_core]
EOF

# BROKEN RUN FOLDERS
# Multiplies the resistance of the net on an INSTANCE:PIN, or after a port, in a SPEF.
slow_net() {
  python3 - "$@" <<'END'
import re, sys
source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
names = {re.sub(r"\\(.)", r"\1", name): index for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M)}
instance, _, terminal = pin.rpartition(":")
wanted = f"*I {names[instance]}:{terminal}" if instance else f"*P {pin}"
blocks = re.split(r"(?=^\*D_NET )", text, flags=re.M)
if not instance:
    # A port net is taken one cell further in, since it joins the top's net when read flat.
    port_net = next(block for block in blocks if re.search(rf"^{re.escape(wanted)} ", block, re.M))
    first = re.search(r"^\*I (\*\d+):\S+ I", port_net, re.M).group(1)
    wanted = next(f"*I {first}:{name}" for block in blocks for name in re.findall(rf"^\*I {re.escape(first)}:(\S+) O", block, re.M))
for number, block in enumerate(blocks):
    if re.search(rf"^{re.escape(wanted)} ", block, re.M):
        head, _, resistors = block.partition("*RES")
        resistors = re.sub(r"^(\d+ \S+ \S+ )(\S+)", lambda match: match.group(1) + f"{float(match.group(2)) * factor:g}",
                           resistors, flags=re.M)
        blocks[number] = head + "*RES" + resistors
        break
else:
    sys.exit(f"no net on {pin} in {source}")
open(target, "w").write("".join(blocks))
END
}

for run in lane_run lane_slow chip_run bank_slow; do
  mkdir -p "$scratch/$run/layout" "$scratch/$run/parasitics"
done
for run in lane_run lane_slow; do
  ln -s "$(realpath "$lane/layout/final.v")" "$scratch/$run/layout/final.v"
done
for run in chip_run bank_slow; do
  ln -s "$(realpath "$chip/layout/final.v")" "$scratch/$run/layout/final.v"
done

# The lane loses the parasitics of one net, and the chip loses its slow corner's SPEF.
awk '/^\*D_NET / && !done { skip = 1; done = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
  "$lane/parasitics/slow_1p08V_125C.spef" > "$scratch/lane_run/parasitics/slow_1p08V_125C.spef"

# The net after the lane's clock input and the clock of bank 0's output registers get a thousand
# times their resistance.
slow_net "$lane/parasitics/slow_1p08V_125C.spef" "$scratch/lane_slow/parasitics/slow_1p08V_125C.spef" clk_core 1000
slow_net "$chip/parasitics/slow_1p08V_125C.spef" "$scratch/bank_slow/parasitics/slow_1p08V_125C.spef" \
  'u_core.u_bank0.dout[0]$_DFF_PN0_:CLK' 1000

expect setup 1 'func slow setup wns -[5-9]\.[0-9]+ .* FAIL$' flat_timing.tcl EXTRA_SDC=$scratch/setup.sdc
expect hold 1 'func slow hold wns -[2-9]\.[0-9]+ .* FAIL$' flat_timing.tcl EXTRA_SDC=$scratch/hold.sdc
expect unannotated 1 '^unannotated u_core\.u_lane0/' flat_timing.tcl LANE_RUN=$scratch/lane_run
expect no_spef 1 'func slow input error .*slow_1p08V_125C.spef.* FAIL$' flat_timing.tcl CHIP_RUN=$scratch/chip_run
expect no_lane 1 'func slow input error .* FAIL$' flat_timing.tcl LANE_RUN=$scratch/absent
expect lane_slow 1 'func slow u_core.u_lane0 tree [2-9]\.[0-9]+ limit 1.0 .* FAIL$' clock_insertion.tcl LANE_RUN=$scratch/lane_slow
# The slowed clock net makes bank 0's latest output register lead its SRAM by more than 0.3 ns
# (1.56 ns on chip_r18, 0.4 to 0.9 ns on earlier chips).
expect bank_slow 1 'func slow clk_core sram u_core\.u_bank0\.\S+ insertion \S+ lead \S+ to ([1-9][0-9]*\.[0-9]+|0\.[4-9][0-9]*) over .* FAIL$' clock_insertion.tcl CHIP_RUN=$scratch/bank_slow
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
