#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
out_root=$root/build/handoff
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
lane=$root/build/vtx_lane/results/ihp-sg13g2/vtx_lane/base
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(vtx_lane vtx_chip vtx_chip_eco vtx_chip_metal)

corner_files() {
  case $1 in
    slow) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
      $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" ;;
    typ) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
      $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" ;;
    fast) echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
      $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" ;;
  esac
}

failed=0
for level in "${levels[@]}"; do
  case $level in
    vtx_lane)
      results=$lane
      gds=$results/6_final.gds
      modes="func=$root/constraints/vtx_lane_func.sdc shift=$root/constraints/vtx_lane_shift.sdc"
      model=0
      ;;
    vtx_chip)
      results=$root/build/vtx_chip/results/ihp-sg13g2/vtx_chip/base
      gds=$results/6_final_filled.gds
      modes="func=$root/constraints/vtx_chip_func.sdc shift=$root/constraints/vtx_chip_shift.sdc"
      model=1
      ;;
    vtx_chip_eco)
      results=$root/build/vtx_chip_eco/results/ihp-sg13g2/vtx_chip/base
      gds=$results/6_final_filled.gds
      modes="func=$root/constraints/vtx_chip_func.sdc shift=$root/constraints/vtx_chip_shift.sdc"
      model=1
      ;;
    vtx_chip_metal)
      results=$root/build/vtx_chip_metal/results/ihp-sg13g2/vtx_chip/metal
      gds=$results/6_final_filled.gds
      modes="func=$root/constraints/vtx_chip_func.sdc shift=$root/constraints/vtx_chip_shift.sdc"
      model=1
      ;;
    *)
      echo "FAIL handoff: unknown level $level"
      exit 1
      ;;
  esac
  out=$out_root/$level
  rm -rf "$out"
  mkdir -p "$out/logs"
  for file in "$results/6_final.odb" "$results/6_final.v" "$gds"; do
    [ -s "$file" ] || { echo "FAIL handoff: $level: cannot read $file"; failed=1; continue 2; }
  done

  # One session a corner, the three side by side, then one a mode on the slow parasitics. The
  # lane's LEF and Liberty are the flow's own views, the ones that the chip was built with.
  pids=()
  for corner in slow typ fast; do
    libs=$(corner_files $corner)
    [ $level = vtx_lane ] || libs="$libs $lane/vtx_lane_$corner.lib"
    LEVEL=$level DATABASE=$results/6_final.odb CORNER=$corner MODE= LIBERTY="$libs" OUT=$out \
      MODES="$modes" RULES=$rules MODEL=$model \
      openroad -exit -no_init flow/handoff/views.tcl > "$out/logs/$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  for mode in func shift; do
    libs=$(corner_files slow)
    [ $level = vtx_lane ] || libs="$libs $lane/vtx_lane_slow.lib"
    LEVEL=$level DATABASE=$results/6_final.odb CORNER=slow MODE=$mode LIBERTY="$libs" OUT=$out \
      MODES="$modes" RULES=$rules MODEL=$model \
      openroad -exit -no_init flow/handoff/views.tcl > "$out/logs/$mode.log" 2>&1 || failed=1
  done

  cp "$gds" "$out/$level.gds"
  cp "$results/6_final.v" "$out/$level.v"
  if [ $model -eq 0 ]; then
    cp "$results/$level.lef" "$out/$level.lef"
    for corner in slow typ fast; do
      cp "$results/${level}_$corner.lib" "$out/${level}_$corner.lib"
    done
  fi

  # VIEWS PRESENT
  views=("$level.gds" "$level.lef" "$level.v")
  for corner in slow typ fast; do
    views+=("${level}_$corner.lib" "${level}_$corner.spef")
  done
  views+=("${level}_func.sdc" "${level}_shift.sdc")
  for view in "${views[@]}"; do
    if [ ! -s "$out/$view" ]; then
      echo "FAIL handoff: $level: $view missing or empty"
      failed=1
    fi
  done
  if grep -l '^\[ERROR\|^Error' "$out"/logs/*.log; then
    echo "FAIL handoff: $level: errors in the logs above"
    failed=1
  fi
  (cd "$out" && sha256sum "${views[@]}" > MANIFEST.sha256 2>/dev/null)
  echo "handoff: $level: ${#views[@]} views in $out"
done
[ $failed -eq 0 ] && echo "PASS handoff" || echo "FAIL handoff"
[ $failed -eq 0 ]
