#!/bin/sh
# ECO patch from a patched copy
set -eu

# Check the argument
if [ $# -ne 1 ] || [ ! -f "$1/design.json" ]; then
	echo "usage: $0 PATCHED_DIR (a folder with rtl/, tb/ and design.json)" >&2
	exit 2
fi

# Commit the checkout's sources in a scratch repository
patched=$(cd "$1" && pwd)
root=$(pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
git init -q
cp -r "$root/rtl" "$root/tb" "$root/design.json" .
git add -A
git -c user.name=eco -c user.email=eco@localhost commit -qm sources

# Swap in the patched copy and print the difference
git rm -rq --cached .
rm -rf rtl tb design.json
cp -r "$patched/rtl" "$patched/tb" "$patched/design.json" .
git add -A
git diff --cached
