#!/bin/sh
# Usage: stamp.sh KEY SETTINGS FILE...
# Writes a digest of the settings and of the files' contents to KEY, and
# leaves KEY untouched when the digest has not changed, so that make redoes a
# stage only when its inputs' contents change.
set -eu
key=$1
settings=$2
shift 2
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done
mkdir -p "$(dirname "$key")"
new="$key.new"
{
    printf '%s\n' "$settings"
    sha256sum "$@" | sed "s|$(pwd)/||"
} > "$new"
if [ -f "$key" ] && cmp -s "$new" "$key"; then
    rm -f "$new"
else
    mv "$new" "$key"
fi
