#!/usr/bin/env bash
# ============================================================================
# release_sources.sh
# Release 1.1 and release 1.0 sources of skiff_baq, derived from rtl/
# ============================================================================

# Usage: scripts/release_sources.sh BUILD_DIR
#
# rtl/ is the one source of both parts. The release builds of skiff_baq take
# only the files that their source digests name:
#   1. the files named in eco/rtl-1.1.sha256 are copied from rtl/, and
#      eco/skiff_baq2.patch, the two-butterfly part's edits to those files,
#      is applied in reverse; the result must equal eco/rtl-1.1.sha256;
#   2. eco/release-1.1.patch, the release 1.0 to 1.1 change, is applied in
#      reverse to that; the result must equal eco/rtl-1.0.sha256.
# Each set is written to BUILD_DIR/rtl-1.1/rtl and BUILD_DIR/rtl-1.0/rtl
# only when its content differs from what is there, so that make rebuilds a
# release only when its sources change and not when rtl/ is touched.
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "release_sources: usage: release_sources.sh BUILD_DIR" >&2
  exit 1
fi
root=$(pwd)
build=$(realpath -m "$1")
mkdir -p "$build"
work=$(mktemp -d "$build/release-sources.XXXXXX")
trap 'rm -rf "$work"' EXIT

names() { awk '!/^#/ && NF == 2 { print $2 }' "$1"; }

# Every named file must exist, and the set must hold exactly the named files.
derive() {
  local release=$1 digests=$2 count
  (cd "$work/$release/rtl" && sha256sum --quiet --strict -c "$root/$digests") || {
    echo "release_sources: the $release sources differ from $digests" >&2
    exit 1
  }
  count=$(find "$work/$release/rtl" -type f | wc -l)
  if [ "$count" -ne "$(names "$digests" | wc -l)" ]; then
    echo "release_sources: $count files in the $release sources where $digests names $(names "$digests" | wc -l)" >&2
    exit 1
  fi
}

mkdir -p "$work/1.1/rtl"
for name in $(names eco/rtl-1.1.sha256); do
  cp "rtl/$name" "$work/1.1/rtl/$name"
done
(cd "$work/1.1" && patch -R -p1 -s --no-backup-if-mismatch < "$root/eco/skiff_baq2.patch")
derive 1.1 eco/rtl-1.1.sha256

cp -r "$work/1.1" "$work/1.0"
(cd "$work/1.0" && patch -R -p1 -s --no-backup-if-mismatch < "$root/eco/release-1.1.patch")
derive 1.0 eco/rtl-1.0.sha256

for release in 1.1 1.0; do
  target="$build/rtl-$release"
  if [ -d "$target/rtl" ] && diff -r -q "$work/$release/rtl" "$target/rtl" > /dev/null; then
    echo "release_sources: release $release sources unchanged in $target"
  else
    rm -rf "$target"
    mv "$work/$release" "$target"
    (cd "$target/rtl" && sha256sum $(ls) > ../sources.sha256)
    echo "release_sources: release $release sources written to $target"
  fi
done
