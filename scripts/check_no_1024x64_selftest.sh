#!/usr/bin/env bash
set -uo pipefail

check=$(cd "$(dirname "$0")" && pwd)/check_no_1024x64.sh
kit_dir=$(realpath "${1:-build/kit}")
build_dir=$(realpath "${2:-build}")
planted=RM_IHPSG13_1P_1024x64_c2_bm_bist

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# a real netlist and the real kit listing are the base of every case
netlist=$(ls "$build_dir"/*/synth.v 2>/dev/null | head -n 1)
if [[ -z $netlist ]]; then
  echo "FAIL: no synth.v under $build_dir to plant into"
  exit 2
fi
if [[ ! -f $kit_dir/source.sha256 ]]; then
  echo "FAIL: no derived kit in $kit_dir"
  exit 2
fi
echo "netlist: $netlist"

make_case() {
  local name=$1
  mkdir -p "$work/$name/build/level"
  cp -rs "$kit_dir" "$work/$name/kit"
  cp "$netlist" "$work/$name/build/level/synth.v"
}

passed=0
failed=0

# case, expected result (pass or fail), text the output must hold on a failure
expect() {
  local name=$1 expected=$2 text=${3:-} status
  "$check" "$work/$name/kit" "$work/$name/build" > "$work/$name.log" 2>&1
  status=$?
  if { [[ $expected == pass ]] && (( status == 0 )); } \
    || { [[ $expected == fail ]] && (( status != 0 )) && grep -q -F -e "$text" "$work/$name.log"; }; then
    echo "ok: $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "not ok: $name (exit $status, expected $expected)"
    sed 's/^/  /' "$work/$name.log"
    failed=$((failed + 1))
  fi
}

make_case clean
expect clean pass

# instance planted before the last endmodule
make_case instance
last=$(grep -n '^endmodule' "$work/instance/build/level/synth.v" | tail -n 1 | cut -d: -f1)
sed -i "${last}i\\  $planted u_planted (.A_CLK(clk));" "$work/instance/build/level/synth.v"
expect instance fail "found: $work/instance/build/level/synth.v"

# LEF planted among the kit's SRAM views
make_case lef
sed "s/RM_IHPSG13_1P_256x64_c2_bm_bist/$planted/g" "$kit_dir/sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef" \
  > "$work/lef/kit/sram/lef/$planted.lef"
expect lef fail "found: $work/lef/kit/sram/lef/$planted.lef"

make_case no_kit
rm -rf "$work/no_kit/kit"
expect no_kit fail "no derived kit"

make_case no_netlist
rm "$work/no_netlist/build/level/synth.v"
expect no_netlist fail "no netlist"

# a layout that can't be unpacked
make_case unreadable
echo "not a gzip stream" > "$work/unreadable/build/level/final.gds.gz"
expect unreadable fail "unreadable: $work/unreadable/build/level/final.gds.gz"

echo "$passed passed, $failed failed"
(( failed == 0 ))
