#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
odb=${1:-build/vtx_chip/results/ihp-sg13g2/vtx_chip/base/6_final.odb}
scratch=${2:-build/tests/pads}
passed=0
failed=0

# A case passes when the check exits as expected and prints the expected line.
expect() {
  name=$1
  status_wanted=$2
  line=$3
  shift 3
  tests/pads/check_pad_list.py "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq $status_wanted ] && grep -Eq "$line" "$scratch/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: exit $status, $(grep -E "$line" "$scratch/$name.log" | head -1 | cut -c1-140)"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $status, no line matching '$line' (see $scratch/$name.log)"
  fi
}

# Writes a copy of the database after the Tcl commands given.
edit() {
  name=$1
  cat > "$scratch/$name.tcl" <<EOF
read_db $odb
set block [ord::get_db_block]
$2
write_db $scratch/$name.odb
EOF
  openroad -exit -no_init -threads 1 "$scratch/$name.tcl" > "$scratch/$name.edit.log" 2>&1
}

rm -rf "$scratch"
mkdir -p "$scratch"

# BROKEN DATABASES
swap_pads='
set first [$block findInst u_pad_link_data_0]
set second [$block findInst u_pad_link_data_1]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
lassign [$first getLocation] x y
$first setLocation {*}[$second getLocation]
$second setLocation $x $y
'
edit swapped "$swap_pads"
edit pixel_south '
set first [$block findInst u_pad_pix_vsync]
set second [$block findInst u_pad_rst_n]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
lassign [$first getLocation] x y
set orient [$first getOrient]
$first setLocation {*}[$second getLocation]
$first setOrient [$second getOrient]
$second setLocation $x $y
$second setOrient $orient
'
edit no_filler '
set pad [[$block findInst u_pad_vdd_s0] getBBox]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match sg13g2_Filler* [[$inst getMaster] getName]] && [$box xMax] == [$pad xMin] && [$box yMin] == [$pad yMin]} {
    odb::dbInst_destroy $inst
  }
}
'
edit wrong_cell '
[$block findInst u_pad_irq] swapMaster [[ord::get_db] findMaster sg13g2_IOPadOut16mA]
'
edit no_bond '
odb::dbInst_destroy [$block findInst IO_BOND_u_pad_rst_n]
'

# BROKEN FLOORPLAN SCRIPT AND LIST
sed 's/ link_k_0 link_credit_0 / link_credit_0 link_k_0 /' flow/vtx_chip/pad_ring.tcl > "$scratch/pad_ring.tcl"
sed -E '0,/ link_data\[0\] /s/ link_data\[0\] ( +)out/ link_data[0] \1in /' doc/pad_list.rst > "$scratch/pad_list.rst"

expect clean 0 '^PASS 91 pads' --odb "$odb"
expect swapped 1 '^FAIL order: south: pad 6 is u_pad_link_data_1' --odb "$scratch/swapped.odb"
expect pixel_south 1 '^FAIL pixel side: pix_vsync is on the west edge' --odb "$scratch/pixel_south.odb"
expect no_filler 1 '^FAIL fillers: u_pad_vdd_s0 has a gap before it' --odb "$scratch/no_filler.odb"
expect wrong_cell 1 '^FAIL signal pads: u_pad_irq on irq is sg13g2_IOPadOut16mA' --odb "$scratch/wrong_cell.odb"
expect no_bond 1 '^FAIL u_pad_rst_n has no bond pad' --odb "$scratch/no_bond.odb"
expect script_order 1 '^FAIL order: south: pad 14 is u_pad_link_k_0' --odb "$odb" --floorplan "$scratch/pad_ring.tcl"
expect list_edited 1 '^FAIL list: .* differs from the database at line' --odb "$odb" --list "$scratch/pad_list.rst"
expect no_database 1 '^FAIL .*absent.odb does not exist' --odb "$scratch/absent.odb"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
