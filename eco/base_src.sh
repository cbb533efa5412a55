#!/bin/sh
# Check out the base release's commit into a folder of its own, whose build folder is
# the folder above it, so that the base release's own make builds its layouts there.
# usage: eco/base_src.sh COMMIT FOLDER
set -eu
commit=$1
folder=$2
root=$(git rev-parse --show-toplevel)

if ! git -C "$root" cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "base_src: FAIL, commit $commit is not in this clone; fetch its history (git fetch --unshallow)" >&2
    exit 1
fi
if [ -d "$folder/.git" ] && [ "$(git -C "$folder" rev-parse HEAD 2>/dev/null)" = "$commit" ] \
   && [ -z "$(git -C "$folder" status --porcelain --untracked-files=no)" ]; then
    echo "base_src: $folder holds $commit"
    exit 0
fi
rm -rf "$folder"
mkdir -p "$(dirname "$folder")"
git clone --quiet --no-checkout "$root" "$folder"
git -C "$folder" -c advice.detachedHead=false checkout --quiet "$commit"
ln -s .. "$folder/build"
echo "base_src: $folder checked out at $commit"
