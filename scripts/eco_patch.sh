#!/bin/sh
# ECO patch from a patched copy
set -eu

# Take the base from the checkout, or from the copy that --base names
base=$(pwd)
if [ $# -eq 3 ] && [ "$1" = "--base" ]; then
	if [ ! -f "$2/design.json" ]; then
		echo "eco patch: FAIL $2 holds no design.json" >&2
		exit 2
	fi
	base=$(cd "$2" && pwd)
	shift 2
fi

# Check the argument
if [ $# -ne 1 ] || [ ! -f "$1/design.json" ]; then
	echo "usage: $0 [--base BASE_DIR] PATCHED_DIR (folders with rtl/, tb/ and design.json)" >&2
	exit 2
fi

# Commit the base sources in a scratch repository
patched=$(cd "$1" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
git init -q
cp -r "$base/rtl" "$base/tb" "$base/design.json" .
git add -A
git -c user.name=eco -c user.email=eco@localhost commit -qm sources

# Swap in the patched copy and print the difference
git rm -rq --cached .
rm -rf rtl tb design.json
cp -r "$patched/rtl" "$patched/tb" "$patched/design.json" .
git add -A
git diff --cached
