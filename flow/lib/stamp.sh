#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh : content hash of a stage's inputs, rewritten on change
# ----------------------------------------------------------------------------

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next="$stamp.next"
for input in "$@"; do
    if [ -f "$input" ]; then
        sha256sum "$input"
    else
        echo "missing $input"
    fi
done > "$next"
if cmp -s "$next" "$stamp"; then
    rm -f "$next"
else
    mv "$next" "$stamp"
fi
