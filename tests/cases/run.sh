#!/bin/bash
# Bad-input cases for the checks

cd "$(dirname "$0")/../.."
start=$SECONDS
out=build/cases
top_dir=build/signoff/hakone_corr
tile_dir=build/signoff/corr_tile
corners="slow fast"
rm -rf $out
mkdir -p $out/floorplan $out/parasitics $out/late_tiles $out/late_tile2

results=()
failures=0

note() {
  echo "cases: $*"
}

# record one case result
report() {
  local name=$1 item=$2 verdict=$3
  results+=("$(printf '%-28s %-32s %s' "$name" "$item" "$verdict")")
  note "$name, $item: $verdict"
  if [ "$verdict" != "fails as expected" ]; then
    failures=$((failures + 1))
  fi
}

# Call a case shown only when its item fails on the bad input and passes on
# the original, so that a check that fails anyway shows nothing.
judge() {
  local name=$1 item=$2 original=$3 bad=$4 label status shown=0 also=0
  while IFS='|' read -r label status; do
    if [ "$status" = FAIL ]; then
      if grep -qxF "$label|PASS" <<< "$original"; then
        shown=1
      else
        also=1
      fi
    fi
  done <<< "$bad"
  if [ $shown -eq 1 ]; then
    report "$name" "$item" "fails as expected"
  elif [ $also -eq 1 ]; then
    report "$name" "$item" "not shown, fails on the original too"
  else
    report "$name" "$item" "MISSED"
  fi
}

# print the first failures
show_failures() {
  grep -hE '^ *FAIL' "$@" | head -n 12 | sed 's/^ */    /'
}

# floorplan check items

# The check prints "%-4s %-34s %s", so the item sits in columns 6 to 39.
floorplan_items() {
  local log=$1 item=$2
  awk -v item="$item" 'substr($0, 6, 34) == sprintf("%-34s", item) {
    status = $1
    if (substr($0, 41) ~ /^cannot check/) {
      status = "CANNOT"
    }
    print item "|" status
  }' "$log" 2>/dev/null
}

run_floorplan() {
  local block=$1 odb=$2 setup=$3 log=$4 start=${5:-}
  local start_env=()
  if [ -n "$start" ]; then
    start_env=(FP_START_ODB=$start)
  fi
  note "floorplan check of $block on $odb, log in $log"
  env FP_BLOCK=$block FP_ODB=$odb FP_SETUP=$setup "${start_env[@]}" \
    openroad -exit -no_init -threads 1 tests/floorplan/check_floorplan.tcl > $log 2>&1
  show_failures $log
}

make_floorplan() {
  local odb=$1 edit=$2 result=$3
  note "writing $result ($edit)"
  if [ ! -s $odb ]; then
    echo "    missing $odb"
    return 1
  fi
  CASE_ODB=$odb CASE_OUT=$result CASE_EDIT=$edit \
    openroad -exit -no_init -threads 1 tests/cases/bad_floorplan.tcl > ${result%.odb}.log 2>&1
  grep '^bad floorplan' ${result%.odb}.log | sed 's/^/    /'
  [ -s $result ]
}

# check the originals
top_odb=build/hakone_corr/floorplan.odb
tile_odb=build/corr_tile/floorplan.odb
top_setup=flow/hakone_corr/setup.tcl
tile_setup=flow/corr_tile/setup.tcl
run_floorplan hakone_corr $top_odb $top_setup $out/floorplan/hakone_corr_original.log
run_floorplan corr_tile $tile_odb $tile_setup $out/floorplan/corr_tile_original.log

# run one floorplan case
floorplan_case() {
  local name=$1 block=$2 edit=$3 item=$4 odb=$5 setup=$6
  local original_log=$out/floorplan/${block}_original.log
  local bad=$out/floorplan/$name.odb
  if ! make_floorplan $odb $edit $bad; then
    report $name "$item" "not built"
    return
  fi
  run_floorplan $block $bad $setup $out/floorplan/$name.check.log
  judge $name "$item" "$(floorplan_items $original_log "$item")" "$(floorplan_items $out/floorplan/$name.check.log "$item")"
}

# top-level floorplan cases
floorplan_case top_tile_east hakone_corr tile_east "tile channels" $top_odb $top_setup
floorplan_case top_cell_in_notch hakone_corr cell_in_notch "notch keep-out" $top_odb $top_setup
floorplan_case top_notch_grown hakone_corr notch_grown "notch outline" $top_odb $top_setup
floorplan_case top_die_rectangle hakone_corr die_rectangle "notch outline" $top_odb $top_setup
floorplan_case top_die_taller hakone_corr die_taller "die size" $top_odb $top_setup
judge top_die_taller "notch outline" "$(floorplan_items $out/floorplan/hakone_corr_original.log "notch outline")" \
  "$(floorplan_items $out/floorplan/top_die_taller.check.log "notch outline")"
floorplan_case top_corridor_row_removed hakone_corr corridor_row_removed corridor $top_odb $top_setup
floorplan_case top_scan_out_cut hakone_corr scan_out_cut "scan chain ends" $top_odb $top_setup

# tile floorplan cases
floorplan_case tile_col_out_moved corr_tile col_out_moved "pins col_in west, col_out east" $tile_odb $tile_setup
floorplan_case tile_die_taller corr_tile die_taller "die size" $tile_odb $tile_setup

# spare cell cases, on the placed tile
tile_place_odb=build/corr_tile/place.odb
run_floorplan corr_tile $tile_place_odb $tile_setup $out/floorplan/corr_tile_place.log $tile_odb
for edit in spare_flop_clocked spare_group_short; do
  name=tile_$edit
  if ! make_floorplan $tile_place_odb $edit $out/floorplan/$name.odb; then
    report $name "spare cells" "not built"
    continue
  fi
  run_floorplan corr_tile $out/floorplan/$name.odb $tile_setup $out/floorplan/$name.check.log $tile_odb
  judge $name "spare cells" "$(floorplan_items $out/floorplan/corr_tile_place.log "spare cells")" \
    "$(floorplan_items $out/floorplan/$name.check.log "spare cells")"
done

# check a 60% utilization setting
name=tile_utilization_setting
item=utilization
setup_copy=$out/floorplan/corr_tile_setup.tcl
note "writing $setup_copy with core_utilization 0.60"
if [ -s $tile_setup ] && [ -s $tile_odb ] \
    && sed 's/^set core_utilization .*/set core_utilization 0.60/' $tile_setup > $setup_copy \
    && grep -qx 'set core_utilization 0.60' $setup_copy; then
  run_floorplan corr_tile $tile_odb $setup_copy $out/floorplan/$name.check.log
  judge $name $item "$(floorplan_items $out/floorplan/corr_tile_original.log $item)" \
    "$(floorplan_items $out/floorplan/$name.check.log $item)"
else
  report $name $item "not built"
fi

# hand-off SDC check

# SDC items in floorplan columns
run_sdc() {
  local sdc=$1 log=$2
  note "hand-off SDC check of $sdc, log in $log"
  SDC_LEVEL=corr_tile SDC_FILE=$sdc SDC_NETLIST=build/corr_tile/handoff/corr_tile.v \
    sta -no_init -exit tests/handoff/check_sdc.tcl > $log 2>&1
  show_failures $log
}

sdc_original=build/corr_tile/handoff/corr_tile.func.sdc
mkdir -p $out/sdc
run_sdc $sdc_original $out/sdc/original.log

# judge one bad SDC
sdc_case() {
  local name=$1 bad=$out/sdc/$1.sdc item
  shift
  if [ ! -s $sdc_original ] || [ ! -s $bad ] || cmp -s $sdc_original $bad; then
    for item in "$@"; do
      report $name "$item" "not built"
    done
    return
  fi
  run_sdc $bad $out/sdc/$name.log
  for item in "$@"; do
    judge $name "$item" "$(floorplan_items $out/sdc/original.log "$item")" "$(floorplan_items $out/sdc/$name.log "$item")"
  done
}

note "writing $out/sdc/sdc_source.sdc with a source line at the end"
{ cat $sdc_original; echo 'source /opt/signoff/sdc.tcl'; } > $out/sdc/sdc_source.sdc 2>/dev/null
sdc_case sdc_source commands paths "read in sta"

note "writing $out/sdc/sdc_port_free.sdc without the output delays of dmp_data[3]"
grep -vF 'get_ports {dmp_data[3]}' $sdc_original > $out/sdc/sdc_port_free.sdc 2>/dev/null
sdc_case sdc_port_free constrained

note "writing $out/sdc/sdc_clock_free.sdc without its create_clock, which leaves every flop unclocked"
grep -v '^create_clock' $sdc_original > $out/sdc/sdc_clock_free.sdc 2>/dev/null
sdc_case sdc_clock_free constrained

note "writing $out/sdc/sdc_input_free.sdc without the input delays of row_in[0]"
awk '!(/^set_input_delay/ && index($0, "get_ports {row_in[0]}"))' $sdc_original > $out/sdc/sdc_input_free.sdc 2>/dev/null
sdc_case sdc_input_free constrained

# clock and flat timing inputs

# Link each sign-off SPEF under the short corner name, because sign-off
# writes the full name (slow_1p08V_125C.spef) and the scripts replace
# {corner} by the short one.
link_parasitics() {
  local level=$1 dir=$2 corner files
  for corner in $corners; do
    files=($dir/parasitics/${corner}_*.spef)
    if [ ${#files[@]} -ne 1 ] || [ ! -s "${files[0]}" ]; then
      echo "    no single $dir/parasitics/${corner}_*.spef"
      return 1
    fi
    ln -sf "$PWD/${files[0]}" $out/parasitics/${level}_$corner.spef
  done
}

note "linking the sign-off parasitics in $out/parasitics"
parasitics_ok=1
link_parasitics hakone_corr $top_dir || parasitics_ok=0
link_parasitics corr_tile $tile_dir || parasitics_ok=0
top_spef="$out/parasitics/hakone_corr_{corner}.spef"
tile_spef="$out/parasitics/corr_tile_{corner}.spef"
top_netlist=$top_dir/layout/final.v
tile_netlist=$tile_dir/layout/final.v

# Add a delay chain between a clock pin and its loads, with parasitics for
# the new nets, because the scripts stop on a loaded driver without any.
make_late() {
  local pin=$1 netlist=$2 dir=$3 level=$4 spef_args=() corner
  note "writing $dir/$level.v with four delay cells in front of $pin"
  if [ $parasitics_ok -eq 0 ] || [ ! -s $netlist ]; then
    echo "    missing $netlist or parasitics"
    return 1
  fi
  for corner in $corners; do
    spef_args+=(--spef $out/parasitics/${level}_$corner.spef $dir/${level}_$corner.spef)
  done
  python3 tests/cases/late_clock.py --pin $pin --cells 4 --netlist $netlist $dir/$level.v "${spef_args[@]}" \
    | sed 's/^/    /'
  [ ${PIPESTATUS[0]} -eq 0 ] && [ -s $dir/$level.v ]
}

late_tiles_ok=1
make_late clk $tile_netlist $out/late_tiles corr_tile || late_tiles_ok=0
late_tile2_ok=1
make_late u_tile2/clk $top_netlist $out/late_tile2 hakone_corr || late_tile2_ok=0

# clock checks

# clock items by corner
clock_items() {
  local dir=$1 item=$2 corner
  for corner in $corners; do
    grep -E "^(PASS|FAIL) $item, $corner " $dir/clock_$corner.txt 2>/dev/null \
      | awk -v label="$item, $corner" '{print label "|" $1}'
  done
}

run_clock() {
  local dir=$1
  shift
  note "tests/clock/run.sh at the $corners corners, log in $dir.log"
  tests/clock/run.sh --corners "$corners" --out $dir "$@" > $dir.log 2>&1
  show_failures $dir.log
}

run_clock $out/clock_original --top-netlist $top_netlist --tile-netlist $tile_netlist \
  --top-spef "$top_spef" --tile-spef "$tile_spef"

if [ $late_tiles_ok -eq 1 ]; then
  run_clock $out/clock_late --top-netlist $top_netlist --tile-netlist $out/late_tiles/corr_tile.v \
    --top-spef "$top_spef" --tile-spef "$out/late_tiles/corr_tile_{corner}.spef"
  for item in "insertion delay" skew; do
    judge clock_late_tiles "$item" "$(clock_items $out/clock_original "$item")" "$(clock_items $out/clock_late "$item")"
  done
else
  report clock_late_tiles "insertion delay" "not built"
  report clock_late_tiles skew "not built"
fi

# flat timing checks

# Read each group's setup and hold from the summary line of a session, and
# fail it on the script's own FAIL line for its slack. Groups are the column
# paths between neighbours, or with "ports" the paths between the top and
# each tile.
flat_items() {
  local dir=$1 kind=${2:-column} corner group check log line value groups
  for corner in $corners; do
    log=$dir/func_$corner.log
    if [ "$kind" = ports ]; then
      groups=$(for k in 0 1 2 3; do echo "top -> u_tile$k"; echo "u_tile$k -> top"; done)
    else
      groups=$(for k in 0 1 2; do echo "u_tile$k -> u_tile$((k + 1)) column"; done)
    fi
    while read -r group; do
      line=$(grep -F "flat: $group " $log 2>/dev/null)
      for check in setup hold; do
        value=$(sed -nE "s/.* $check +([^ ]+) .*/\1/p" <<< "$line")
        if [ -z "$value" ] || [ "$value" = - ]; then
          echo "$group $check, $corner|CANNOT"
        elif grep -qF "FAIL $group: $check slack" $log; then
          echo "$group $check, $corner|FAIL"
        else
          echo "$group $check, $corner|PASS"
        fi
      done
    done <<< "$groups"
  done
}

run_flat() {
  local dir=$1
  shift
  note "tests/flat_timing/run.sh in func at the $corners corners, log in $dir.log"
  tests/flat_timing/run.sh --modes func --corners "$corners" --out $dir "$@" > $dir.log 2>&1
  show_failures $dir.log
}

item="column setup or hold"
run_flat $out/flat_original --top-netlist $top_netlist --tile-netlist $tile_netlist \
  --top-spef "$top_spef" --tile-spef "$tile_spef"
original_items=$(flat_items $out/flat_original)

# The four tiles share one netlist, so a late clock in it moves both ends of
# every column path alike. It must show on the paths between top and tiles.
ports_item="top and tile setup or hold"
if [ $late_tiles_ok -eq 1 ]; then
  run_flat $out/flat_late --top-netlist $top_netlist --tile-netlist $out/late_tiles/corr_tile.v \
    --top-spef "$top_spef" --tile-spef "$out/late_tiles/corr_tile_{corner}.spef"
  judge flat_late_tiles "$ports_item" "$(flat_items $out/flat_original ports)" "$(flat_items $out/flat_late ports)"
else
  report flat_late_tiles "$ports_item" "not built"
fi

if [ $late_tile2_ok -eq 1 ]; then
  run_flat $out/flat_late_tile2 --top-netlist $out/late_tile2/hakone_corr.v --tile-netlist $tile_netlist \
    --top-spef "$out/late_tile2/hakone_corr_{corner}.spef" --tile-spef "$tile_spef"
  judge flat_late_tile2 "$item" "$original_items" "$(flat_items $out/flat_late_tile2)"
else
  report flat_late_tile2 "$item" "not built"
fi

# cell accounting

# Count the tile's placed database against its netlist, then against a copy
# with three gates renamed so that they fit no class, and count a cut copy of
# the database.
cells_cases() {
  local dir=$out/cells odb=build/corr_tile/place.odb synth=build/corr_tile/synth.v item status
  mkdir -p $dir
  if [ ! -s $odb ] || [ ! -s $synth ]; then
    report cells_renamed_gates "unclassified instance" "not built"
    report cells_cut_database "unreadable database" "not built"
    return
  fi
  note "tests/cells/run.sh on $odb, log in $dir/original.log"
  tests/cells/run.sh --block corr_tile --synth $synth --out $dir/original $odb > $dir/original.log 2>&1
  status=FAIL
  grep -qx "cells: PASS" $dir/original.log && status=PASS

  note "writing $dir/renamed.v with three gates renamed"
  awk '/^  sg13g2_nand2_1 _[0-9]+_ \($/ && renamed < 3 {sub(/ _/, " _renamed_"); renamed++} {print}' \
    $synth > $dir/renamed.v
  item="unclassified instance"
  if [ $(grep -c '_renamed_' $dir/renamed.v) -eq 3 ]; then
    tests/cells/run.sh --block corr_tile --synth $dir/renamed.v --out $dir/renamed $odb > $dir/renamed.log 2>&1
    grep -E '^(UNCLASSIFIED|FAIL)' $dir/renamed.log | head -n 4 | sed 's/^/    /'
    if [ $(grep -c '^UNCLASSIFIED .* sg13g2_nand2_1 ' $dir/renamed.log) -eq 3 ] && ! grep -qx "cells: PASS" $dir/renamed.log; then
      judge cells_renamed_gates "$item" "$item|$status" "$item|FAIL"
    else
      judge cells_renamed_gates "$item" "$item|$status" "$item|PASS"
    fi
  else
    report cells_renamed_gates "$item" "not built"
  fi

  note "writing $dir/cut.odb, the first half of $odb"
  head -c $(($(stat -c %s $odb) / 2)) $odb > $dir/cut.odb
  item="unreadable database"
  tests/cells/run.sh --block corr_tile --synth $synth --out $dir/cut $dir/cut.odb > $dir/cut.log 2>&1
  grep -A 3 -E '^FAIL' $dir/cut.log | sed 's/^/    /'
  if grep -q "^FAIL $dir/cut.odb could not be counted" $dir/cut.log && ! grep -qx "cells: PASS" $dir/cut.log; then
    judge cells_cut_database "$item" "$item|$status" "$item|FAIL"
  else
    judge cells_cut_database "$item" "$item|$status" "$item|PASS"
  fi
}

cells_cases

# scan shift

# Tie the scan data input of the tile's 900th scan flop low, which cuts its chain.
scan_cases() {
  local dir=$out/scan netlist=build/corr_tile/final.v item="chain shift" status
  mkdir -p $dir
  if [ ! -s $netlist ]; then
    report scan_data_cut "$item" "not built"
    return
  fi
  note "tests/scan/run.sh on $netlist, log in $dir/original.log"
  SCAN_OUT=$dir/original tests/scan/run.sh corr_tile $netlist > $dir/original.log 2>&1
  status=FAIL
  grep -qx "scan: PASS.*" $dir/original.log && status=PASS

  note "writing $dir/corr_tile.v with one scan data input tied low"
  if ! awk '/\.SCD\(/ && ++count == 900 {sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); cut++} {print} END {exit cut != 1}' \
      $netlist > $dir/corr_tile.v; then
    report scan_data_cut "$item" "not built"
    return
  fi
  SCAN_OUT=$dir/cut tests/scan/run.sh corr_tile $dir/corr_tile.v > $dir/cut.log 2>&1
  grep -E 'FAIL' $dir/cut.log | head -n 3 | sed 's/^/    /'
  if grep -q "^scan: FAIL" $dir/cut.log; then
    judge scan_data_cut "$item" "$item|$status" "$item|FAIL"
  else
    judge scan_data_cut "$item" "$item|$status" "$item|PASS"
  fi
}

scan_cases

# four-state simulation

# skip each reset in turn
xprop_cases() {
  local dir=$out/xprop item="outputs known after reset" status name argument
  mkdir -p $dir
  note "tests/xprop/run.sh with both resets, log in $dir/original.log"
  tests/xprop/run.sh > $dir/original.log 2>&1
  status=FAIL
  grep -q "XPROP PASS" $dir/original.log && status=PASS
  for name in core_reset reg_reset; do
    argument=+skip_$name
    note "tests/xprop/run.sh $argument, log in $dir/$name.log"
    if tests/xprop/run.sh $argument > $dir/$name.log 2>&1; then
      judge xprop_$name "$item" "$item|$status" "$item|PASS"
    else
      grep -m 2 'XPROP' $dir/$name.log | sed 's/^/    /'
      judge xprop_$name "$item" "$item|$status" "$item|FAIL"
    fi
  done
}

xprop_cases

# register-port reset placement

# Reset the request synchronizer of the core half from the asynchronously
# asserted output of u_rst_reg_core again, so that req_seen and the register
# enables behind it fall in mid-cycle when reg_rst_n falls.
reset_edges_cases() {
  local dir=$out/reset_edges item="enables change at clk edges" status
  mkdir -p $dir
  note "tests/reset_edges/run.sh on rtl, log in $dir/original.log"
  tests/reset_edges/run.sh > $dir/original.log 2>&1
  status=FAIL
  grep -qx "RESET EDGES PASS" $dir/original.log && status=PASS

  note "writing $dir/rtl with u_req_sync reset by the arst_n output of u_rst_reg_core"
  cp -r rtl $dir/rtl
  sed -i 's/reg_core_arst_unused/reg_core_arst_n/' $dir/rtl/hakone_corr.sv
  sed -i 's/^\( *\)\.rst_n           (reg_core_rst_n),$/&\n\1.sync_rst_n      (reg_core_arst_n),/' $dir/rtl/hakone_corr.sv
  sed -i 's/^\( *\)input  logic        core_rst_n,$/\1input  logic        sync_rst_n,\n&/' $dir/rtl/hk_reg_core.sv
  perl -0pi -e 's/(u_req_sync \(\s*\.clk\s+\(clk\),\s*\.rst_n\s+\()rst_n\)/$1sync_rst_n)/' $dir/rtl/hk_reg_core.sv
  if [ $(grep -c 'reg_core_arst_n)' $dir/rtl/hakone_corr.sv) -ne 2 ] \
      || [ $(grep -c 'sync_rst_n' $dir/rtl/hk_reg_core.sv) -ne 2 ]; then
    report reset_edges_async_request "$item" "not built"
    return
  fi
  note "tests/reset_edges/run.sh on $dir/rtl, log in $dir/async_request.log"
  tests/reset_edges/run.sh $dir/rtl > $dir/async_request.log 2>&1
  grep -m 3 '^reset_edges: FAIL' $dir/async_request.log | sed 's/^/    /'
  tail -n 1 $dir/async_request.log | sed 's/^/    /'
  if grep -q '^RESET EDGES FAIL compile error' $dir/async_request.log; then
    report reset_edges_async_request "$item" "not built"
  elif grep -q '^RESET EDGES FAIL bench failed' $dir/async_request.log; then
    judge reset_edges_async_request "$item" "$item|$status" "$item|FAIL"
  else
    judge reset_edges_async_request "$item" "$item|$status" "$item|PASS"
  fi
}

reset_edges_cases

# antenna check under the strict reading

# Two small layouts of the kit's inverters, each with a Metal3 strip on the
# load's input: in the original the driver joins the net on Metal2, in the
# bad one only through Metal4, which the kit's own deck does not tell apart.
antenna_cases() {
  local dir=$out/antenna item="no marker of any antenna rule" status
  mkdir -p $dir
  note "writing $dir/joined_low.gds and $dir/joined_above.gds"
  if ! ${PYTHON_EXE:-python3} tests/antenna/sample.py $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $dir \
      > $dir/sample.log 2>&1; then
    report antenna_driver_above "$item" "not built"
    return
  fi
  tests/antenna/run.sh --level joined_low --gds $dir/joined_low.gds --out $dir/joined_low > $dir/joined_low.log 2>&1
  status=FAIL
  grep -qx "ANTENNA PASS joined_low: no marker of any antenna rule" $dir/joined_low.log && status=PASS
  tests/antenna/run.sh --level joined_above --gds $dir/joined_above.gds --out $dir/joined_above > $dir/joined_above.log 2>&1
  grep -E '^antenna: Ant|^ANTENNA' $dir/joined_above.log | head -n 3 | sed 's/^/    /'
  if grep -q '^ANTENNA FAIL [0-9]* markers' $dir/joined_above.log; then
    judge antenna_driver_above "$item" "$item|$status" "$item|FAIL"
  else
    judge antenna_driver_above "$item" "$item|$status" "$item|PASS"
  fi
}

antenna_cases

# print the results
echo
printf '%-28s %-32s %s\n' Case "Item that must fail" Result
printf '%s\n' "${results[@]}"
echo
note "done in $((SECONDS - start)) s"
if [ $failures -gt 0 ]; then
  note "FAIL, $failures of ${#results[@]} cases did not fail as intended"
  exit 1
fi
note "PASS, every case failed as intended"
