#!/bin/bash
# usage: eco/make_patch.sh TREE [PATCH]
# writes what TREE changes or adds against this checkout, as a patch for patch -p1 at the root;
# TREE is a copy made by make eco-source and then edited, or any checkout of the ECO
set -u
tree=$(realpath "${1:?usage: eco/make_patch.sh TREE [PATCH]}")
patch_file=$(realpath -m "${2:-$(dirname "$0")/bunch_reset.patch}")
cd "$(dirname "$0")/.."
if [ ! -d "$tree/rtl" ]; then
    echo "$tree holds no rtl folder"
    exit 1
fi

# files that the ECO may touch
files=$(cd "$tree" && find rtl tb model tests doc designs -type f \
    ! -name '*.orig' ! -name '*.rej' ! -path '*/__pycache__/*' 2>/dev/null | sort)
if [ -z "$files" ]; then
    echo "$tree holds none of the ECO's files"
    exit 1
fi

: >"$patch_file.new"
for file in $files; do
    base=$file
    label=a/$file
    if [ ! -f "$file" ]; then
        base=/dev/null
        label=/dev/null
    fi
    diff -u --label "$label" --label "b/$file" "$base" "$tree/$file" >>"$patch_file.new"
    status=$?
    if [ $status -gt 1 ]; then
        echo "diff failed on $file"
        rm -f "$patch_file.new"
        exit 1
    fi
done

if [ ! -s "$patch_file.new" ]; then
    echo "$tree does not differ from this checkout"
    rm -f "$patch_file.new"
    exit 1
fi
mv "$patch_file.new" "$patch_file"
grep -c '^+++ ' "$patch_file" | sed "s|\$| files in $patch_file|"
