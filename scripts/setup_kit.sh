#!/usr/bin/env bash
set -euo pipefail

flow_home=${FLOW_HOME:-/opt/orfs/flow}
pdk_root=${PDK_ROOT:-/opt/pdk}
kit_dir=${1:-build/kit}
platform_source=$flow_home/platforms/ihp-sg13g2
sram_source=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_1P_1024x64

for source in "$platform_source" "$sram_source"; do
  [[ -d $source ]] || { echo "setup_kit: $source not found" >&2; exit 1; }
done

# kept files of one source, relative paths
# sg13g2_update.py is left out because it is no part of the flow and would fetch the withdrawn macro again.
list_kept() {
  (cd "$1" && find . \( -type f -o -type l \) -printf '%P\n') \
    | grep -v -F "$withdrawn" \
    | grep -v -x -F sg13g2_update.py \
    | LC_ALL=C sort
}

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
list_kept "$platform_source" > "$work/platform.list"
list_kept "$sram_source" > "$work/sram.list"

# content stamp
{
  sha256sum "$0" | sed 's| .*| setup_kit|'
  (cd "$platform_source" && xargs -d '\n' sha256sum -- < "$work/platform.list") | sed 's|  |  platform/|'
  (cd "$sram_source" && xargs -d '\n' sha256sum -- < "$work/sram.list") | sed 's|  |  sram/|'
} > "$work/source.sha256"

listing_of() { (cd "$1" 2>/dev/null && find . \( -type f -o -type l \) -printf '%P\n' | LC_ALL=C sort); }

# a file added to the derived kit by hand also forces a rebuild
stamp=$kit_dir/source.sha256
if [[ -f $stamp ]] && cmp -s "$work/source.sha256" "$stamp" \
  && listing_of "$kit_dir/platform" | cmp -s - "$work/platform.list" \
  && listing_of "$kit_dir/sram" | cmp -s - "$work/sram.list"; then
  echo "setup_kit: $kit_dir is up to date"
  exit 0
fi

# copy what differs, so unchanged views keep their dates
sync_tree() {
  local source=$1 dest=$2 listing=$3 path
  mkdir -p "$dest"
  while IFS= read -r path; do
    mkdir -p "$dest/$(dirname "$path")"
    if [[ -L $source/$path ]]; then
      if [[ ! -L $dest/$path || $(readlink "$dest/$path") != "$(readlink "$source/$path")" ]]; then
        rm -f "$dest/$path"
        ln -s "$(readlink "$source/$path")" "$dest/$path"
      fi
    elif [[ -L $dest/$path ]] || ! cmp -s "$source/$path" "$dest/$path"; then
      rm -f "$dest/$path"
      cp "$source/$path" "$dest/$path"
    fi
  done < "$listing"

  # stale files, a withdrawn view among them
  listing_of "$dest" | comm -23 - "$listing" \
    | while IFS= read -r path; do rm -f "$dest/$path"; done
  find "$dest" -mindepth 1 -type d -empty -delete
}

sync_tree "$platform_source" "$kit_dir/platform" "$work/platform.list"
sync_tree "$sram_source" "$kit_dir/sram" "$work/sram.list"

left_out=$(find "$platform_source" "$sram_source" -name "*$withdrawn*" | wc -l)
echo "setup_kit: $kit_dir/platform $(wc -l < "$work/platform.list") files, $kit_dir/sram $(wc -l < "$work/sram.list") files, $left_out views of $withdrawn left out"

cmp -s "$work/source.sha256" "$stamp" || cp "$work/source.sha256" "$stamp"
