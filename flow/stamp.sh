#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh  Rewrite a stage's input hash only when it changes
# ----------------------------------------------------------------------------
# Usage: stamp.sh STAMP SETTINGS FILE...
# The stamp's date then moves only when the content of an input or a
# setting moves, so make redoes a stage by content, not by file dates.
set -e
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
{
    printf 'settings %s\n' "$settings"
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            echo "stamp.sh: missing input $file" >&2
            exit 1
        fi
        sha256sum "$file"
    done
} > "$fresh"

if cmp -s "$fresh" "$stamp"; then
    rm -f "$fresh"
else
    mv "$fresh" "$stamp"
fi
