#!/usr/bin/env bash
set -uo pipefail

kit_dir=${1:-build/kit}
build_dir=${2:-build}
withdrawn=RM_IHPSG13_1P_1024x64

findings=()
unreadable=()

# prints the number of matching lines, fails when the file can't be read
count_matches() {
  local file=$1 statuses
  if [[ $file == *.gz ]]; then
    zcat -- "$file" | grep -a -c -F -e "$withdrawn"
    statuses=("${PIPESTATUS[@]}")
    (( statuses[0] == 0 && statuses[1] <= 1 ))
  else
    grep -a -c -F -e "$withdrawn" -- "$file"
    (( $? <= 1 ))
  fi
}

search() {
  local file=$1 matches
  if [[ $(basename -- "$file") == *"$withdrawn"* ]]; then
    findings+=("$file (file name)")
  fi
  if [[ ! -r $file ]] || ! matches=$(count_matches "$file" 2>/dev/null); then
    unreadable+=("$file")
  elif (( matches > 0 )); then
    findings+=("$file (matching lines: $matches)")
  fi
}

# derived kit
kit_files=()
if [[ -d $kit_dir ]]; then
  mapfile -t kit_files < <(find -H "$kit_dir" \( -type f -o -type l \) | LC_ALL=C sort)
fi
declare -A kit_kinds=()
for file in "${kit_files[@]}"; do
  search "$file"
  kind=$(dirname -- "${file#"$kit_dir"/}" | cut -d/ -f1-2)
  [[ $kind == . ]] && kind=stamp
  kit_kinds[$kind]=$(( ${kit_kinds[$kind]:-0} + 1 ))
done

# netlists, databases and layouts, the kit aside
build_kinds=(v def odb gds gds.gz)
declare -A build_counts=()
for kind in "${build_kinds[@]}"; do
  build_counts[$kind]=0
  while IFS= read -r file; do
    search "$file"
    build_counts[$kind]=$(( ${build_counts[$kind]} + 1 ))
  done < <(find -H "$build_dir" -path "$kit_dir" -prune -o -type f -name "*.$kind" -print 2>/dev/null | LC_ALL=C sort)
done

echo "searched $kit_dir: ${#kit_files[@]} files"
for kind in $(printf '%s\n' "${!kit_kinds[@]}" | LC_ALL=C sort); do
  printf '  %-20s %6d\n' "$kind" "${kit_kinds[$kind]}"
done
echo "searched $build_dir:"
for kind in "${build_kinds[@]}"; do
  printf '  %-20s %6d\n' "*.$kind" "${build_counts[$kind]}"
done
for finding in "${findings[@]}"; do echo "found: $finding"; done
for file in "${unreadable[@]}"; do echo "unreadable: $file"; done

status=0
if (( ${#kit_files[@]} == 0 )); then
  echo "FAIL: no derived kit in $kit_dir"
  status=2
fi
if (( build_counts[v] == 0 )); then
  echo "FAIL: no netlist under $build_dir"
  status=2
fi
if (( ${#unreadable[@]} > 0 )); then
  echo "FAIL: ${#unreadable[@]} files could not be read"
  status=2
fi
if (( ${#findings[@]} > 0 )); then
  echo "FAIL: ${#findings[@]} findings of $withdrawn"
  status=1
fi
(( status == 0 )) && echo "PASS: no $withdrawn in $kit_dir or under $build_dir"
exit $status
