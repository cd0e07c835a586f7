#!/bin/bash
# check_flow.sh LEVEL [GRADE]: the flow's last stage of LEVEL against the CI rules, with the
# constraints of GRADE (none for 150 MHz, _160 for 160 MHz)
# needs PNR_EXE (the place-and-route tool) and KIT_DIR in the environment
set -uo pipefail
level=$1
grade=${2:-}
results=build/$level/orfs/results/ihp-sg13g2/$level/base
logs=build/$level/orfs/logs/ihp-sg13g2/$level/base
sdc=constraints/$level$grade.sdc
out=build/$level/check_flow$grade.log
pending=signoff/pending
failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

listed() {
  [ -f "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

# last stage reached
database=""
for stage in 6_final 5_route 4_cts 3_place; do
  if [ -f "$results/$stage.odb" ]; then
    database=$results/$stage.odb
    break
  fi
done
if [ -z "$database" ]; then
  echo "FAIL $level: no placed database in $results"
  exit 1
fi
routed=0
case $database in
  */5_route.odb|*/6_final.odb) routed=1 ;;
esac
echo "$level: checking $database against $sdc"
[ -f "$sdc" ] || { echo "FAIL $level: no constraints $sdc"; exit 1; }

# libraries of the level's slow corner
liberty="$KIT_DIR/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for lib in $(grep -o 'RM_IHPSG13_1P_[0-9x]*_c2_bm_bist' build/$level/synth.v | sort -u); do
  liberty="$liberty $KIT_DIR/sram/lib/${lib}_slow_1p08V_125C.lib"
done
if [ "$level" = olivenite_lut ]; then
  liberty="$liberty build/lut_slice/views/lut_slice${grade}_slow.lib"
fi
for lib in $liberty; do
  [ -f "$lib" ] || fail "$level: missing Liberty $lib"
done

# the SDC is read as sign-off reads it in the functional mode, with scan_en held low
SIGNOFF_MODE=func DATABASE=$database SDC_FILE=$sdc LIBERTY="$liberty" ROUTED=$routed \
  timeout 1800 $PNR_EXE -exit -no_init scripts/check_flow.tcl > "$out" 2>&1
status=$?
[ $status -eq 0 ] || fail "$level: the check session ended with status $status (see $out)"
grep -q '^FLOW_SETUP_END' "$out" || fail "$level: the check session did not finish (see $out)"

# structure
items=$(grep -c '^FLOW_ITEM' "$out")
if [ "$items" -gt 0 ]; then
  grep '^FLOW_ITEM' "$out" | sed 's/^FLOW_ITEM //' | sort | awk '{print $1}' | uniq -c
  fail "$level: $items illegal macros, unconnected supply pins or unrouted nets"
fi
grep -q '^FLOW_COUNT macros' "$out" || fail "$level: no macro count"
if [ "$level" = lut_slice ]; then
  if grep -q '^FLOW_COUNT rebuild_gate_registers' "$out"; then
    grep '^FLOW_COUNT rebuild_gate_registers' "$out" | sed 's/^FLOW_COUNT /lut_slice: /'
  else
    fail "$level: no rebuild clock gate (u_rebuild_gate) in $database"
  fi
fi

# constraints: unconstrained endpoints and names that match nothing
setup_lines=$(sed -n '/^FLOW_SETUP_BEGIN/,/^FLOW_SETUP_END/p' "$out" | grep -cE '^Warning: There (is|are) [0-9]+')
[ "$setup_lines" -eq 0 ] || fail "$level: check_setup finds $setup_lines kinds of unconstrained or unclocked points (see $out)"
nomatch=$(grep -ci 'not found\|matches nothing\|no objects' "$out")
[ "$nomatch" -eq 0 ] || fail "$level: $nomatch constraint names match nothing (see $out)"

# spares that the level's config.mk asks for, counted once the clock tree step has placed them
case $database in
  */3_place.odb) ;;
  *)
    if grep -q '^export SPARE_CELLS' flow/$level/config.mk; then
      make -s --no-print-directory -f flow/$level/config.mk \
        --eval "spares: ; @DATABASE=$database $PNR_EXE -exit -no_init flow/spare_count.tcl" spares > "$out.spares" 2>&1
      status=$?
      grep '^spare count' "$out.spares" | tail -n 1
      [ $status -eq 0 ] || fail "$level: spare cells missing, resized or untied in $database (see $out.spares)"
    fi
    ;;
esac

# Clock advance of the macros. Placement repair assumes the latency of the level's flow-only
# constraint (flow/LEVEL/macro_latency.sdc), as its log states, and the tree must give at least
# that much. No later stage may keep the latency.
if [ -f flow/$level/macro_latency.sdc ]; then
  assumed=$(sed -n 's/.*FLW-0964\] [0-9]* macro clock pins timed \([0-9.]*\) ns ahead at placement.*/\1/p' \
    "$logs/3_4_place_resized.log" 2>/dev/null | tail -n 1)
  if [ -z "$assumed" ]; then
    fail "$level: the placement log $logs/3_4_place_resized.log states no macro clock latency"
  fi
  case $database in
    */3_place.odb) ;;
    *)
      for sdc_file in "$results"/3_place.sdc "$results"/4_cts.sdc "$results"/5_route.sdc "$results"/6_final.sdc; do
        if [ -f "$sdc_file" ] && grep -q '^set_clock_latency.*A_CLK' "$sdc_file"; then
          fail "$level: $sdc_file still holds the placement latency of the macro clocks"
        fi
      done
      if [ -n "$assumed" ]; then
        SIGNOFF_MODE=func DATABASE=$database SDC_FILE=$sdc LIBERTY="$liberty" ASSUMED=$assumed \
          timeout 1800 $PNR_EXE -exit -no_init scripts/check_macro_advance.tcl > "$out.advance" 2>&1
        status=$?
        grep '^ADVANCE' "$out.advance"
        [ $status -eq 0 ] || fail "$level: the advance check ended with status $status (see $out.advance)"
        grep -q '^ADVANCE_LEAST' "$out.advance" || fail "$level: no macro clock advance measured (see $out.advance)"
        if grep -q '^ADVANCE_ITEM' "$out.advance"; then
          fail "$level: $(grep -c '^ADVANCE_ITEM' "$out.advance") macro clock advance items (see $out.advance)"
        fi
      fi
      ;;
  esac
fi

# The slice's global route ends with no track over the router's derated capacity, at the first route
# and after every repair (review item DR-02). The router's log has a line with the message that
# PNR_OVERFLOW_MESSAGE names (tools/) for each route that does not.
if [ "$level" = lut_slice ] && [ $routed -eq 1 ]; then
  if [ -z "${PNR_OVERFLOW_MESSAGE:-}" ]; then
    fail "$level: PNR_OVERFLOW_MESSAGE names no router message for a route over capacity"
  elif [ ! -f "$logs/5_1_grt.log" ] || ! grep -q 'GRT-0096' "$logs/5_1_grt.log"; then
    fail "$level: no global route log with its congestion report in $logs"
  else
    overflow=$(grep -c -- "$PNR_OVERFLOW_MESSAGE" "$logs/5_1_grt.log")
    echo "$level: $overflow global routes end over capacity"
    grep -- "$PNR_OVERFLOW_MESSAGE" "$logs/5_1_grt.log" | sed 's/^/  /'
    if [ "$overflow" -gt 0 ] && ! listed "global_route_overflow_$level"; then
      fail "$level: global route overflow not listed in $pending"
    fi
  fi
fi

# router violations and slack from the flow's own reports
figures=$(python3 - "$logs" "$routed" <<'PYTHON'
import json, os, sys
logs, routed = sys.argv[1], sys.argv[2] == "1"
def load(name):
    path = os.path.join(logs, name)
    return json.load(open(path)) if os.path.exists(path) else None
drc = "n/a"
if routed:
    route = load("5_2_route.json")
    drc = route["detailedroute__route__drc_errors"] if route else "missing"
setup = hold = "missing"
for name, prefix in (("6_report.json", "finish"), ("5_1_grt.json", "globalroute"), ("4_1_cts.json", "cts"), ("3_3_place_gp.json", "globalplace")):
    data = load(name)
    if data and prefix + "__timing__setup__ws" in data:
        setup = data[prefix + "__timing__setup__ws"]
        hold = data.get(prefix + "__timing__hold__ws", "missing")
        break
print(drc, setup, hold)
PYTHON
)
read -r drc setup hold <<< "$figures"
echo "$level: router violations $drc, setup slack $setup ns, hold slack $hold ns"

if [ "$drc" = missing ]; then
  fail "$level: no router report"
elif [ "$drc" != n/a ] && [ "$drc" -gt 0 ] && ! listed "flow_drc_$level"; then
  fail "$level: $drc router violations not listed in $pending"
fi
for kind in setup hold; do
  value=${!kind}
  if [ "$value" = missing ]; then
    fail "$level: no $kind slack in the flow's reports"
  elif awk "BEGIN {exit !($value < 0)}" && ! listed "flow_${kind}_$level"; then
    fail "$level: $kind slack $value ns not listed in $pending"
  fi
done

if [ $failures -gt 0 ]; then
  echo "$level: $failures failures"
  exit 1
fi
echo "$level: flow check passed"
