#!/bin/sh
# usage: stamp.sh STAMPFILE FILE...   prints the content hash of the files;
# exits 0 if STAMPFILE already holds that hash, 1 otherwise
stamp=$1; shift
hash=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
echo "$hash" > "$stamp.new"
exit 1
