#!/bin/sh
# Write the ECO patch: every difference between the sources in this
# checkout (rtl/, tb/ and design.json) and a patched copy of them, as
# "git diff" prints it, for "patch -p1".
#
#   scripts/eco_patch.sh PATCHED_DIR > eco/row_counts.patch
#
# PATCHED_DIR holds rtl/, tb/ and design.json as the ECO has them.
set -eu
if [ $# -ne 1 ] || [ ! -f "$1/design.json" ]; then
	echo "usage: $0 PATCHED_DIR (a folder with rtl/, tb/ and design.json)" >&2
	exit 2
fi
patched=$(cd "$1" && pwd)
root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
git init -q
cp -r "$root/rtl" "$root/tb" "$root/design.json" .
git add -A
git -c user.name=eco -c user.email=eco@localhost commit -qm sources
git rm -rq --cached .
rm -rf rtl tb design.json
cp -r "$patched/rtl" "$patched/tb" "$patched/design.json" .
git add -A
git diff --cached
