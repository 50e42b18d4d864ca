#!/bin/sh
# rewrites the stamp only when the content of its inputs changed, so that make compares content, not dates
set -e
stamp=$1
shift
digest=$(sha256sum "$@" | sha256sum | cut -c1-64)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
