#!/bin/sh
# Builds the changed ASAP7 kit: links to the installed platform, without
# any view of the withdrawn macro shape.
set -eu

withdrawn=fakeregfile_128x64

check_kit() {
  leaks=$(
    cd "$1"
    find -L . -name "*$withdrawn*"
    grep -Rlas "$withdrawn" . || true
    find -L . -name '*.gz' -exec zgrep -l "$withdrawn" {} + || true
  )
  if [ -n "$leaks" ]; then
    echo "make_kit: $withdrawn is still in $1:" >&2
    echo "$leaks" >&2
    exit 1
  fi
}

if [ "${1:-}" = "--check" ]; then
  check_kit "${2:?kit folder}"
  exit 0
fi

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit_dir=${1:-build/kit/asap7}

[ -f "$source_dir/config.mk" ] || { echo "make_kit: no platform at $source_dir" >&2; exit 1; }

# files that name the withdrawn shape, by file name or by content
excluded=$(mktemp)
trap 'rm -f "$excluded"' EXIT
(
  cd "$source_dir"
  find . \( -type f -o -type l \) -name "*$withdrawn*"
  grep -rlas "$withdrawn" . || true
  find . -name '*.gz' -exec zgrep -l "$withdrawn" {} + || true
) | sort -u >"$excluded"

# built beside the old kit and swapped in at the end, so that a flow
# reading the kit meanwhile never finds it half made
mkdir -p "$(dirname "$kit_dir")"
kit_dir=$(cd "$(dirname "$kit_dir")" && pwd)/$(basename "$kit_dir")
new_dir=$kit_dir.new.$$
rm -rf "$new_dir"
mkdir -p "$new_dir"

(cd "$source_dir" && find . -type d) | while read -r dir; do
  mkdir -p "$new_dir/$dir"
done

(cd "$source_dir" && find . \( -type f -o -type l \)) | sort | while read -r file; do
  if grep -qxF "$file" "$excluded"; then
    continue
  fi
  ln -s "$source_dir/${file#./}" "$new_dir/${file#./}"
done

# the technology file names its own folder relative to the flow's root,
# so the kit gets a copy that points at the kit
rm -f "$new_dir/KLayout/asap7.lyt"
sed "s|<base-path>[^<]*</base-path>|<base-path>$kit_dir/KLayout/</base-path>|" \
  "$source_dir/KLayout/asap7.lyt" >"$new_dir/KLayout/asap7.lyt"

# the kit must not name the withdrawn shape anywhere
check_kit "$new_dir"

rm -rf "$kit_dir.old"
[ -d "$kit_dir" ] && mv "$kit_dir" "$kit_dir.old"
mv "$new_dir" "$kit_dir"
rm -rf "$kit_dir.old"

# the files left out, beside the kit
sed 's|^\./||' "$excluded" >"$kit_dir.withdrawn"

echo "make_kit: $kit_dir ($(find "$kit_dir" -type l | wc -l) links, $(wc -l <"$kit_dir.withdrawn") files left out)"
