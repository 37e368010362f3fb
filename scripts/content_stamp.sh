#!/bin/sh
# usage: content_stamp.sh STAMP FILE...
# rewrites STAMP only when the content of the files changes, so make redoes a stage on content, not dates
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for f in "$@"; do printf '%s ' "$f"; sha256sum < "$f"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
fi
