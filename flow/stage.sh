#!/bin/sh
# stage.sh STAMP INPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of the inputs' content and of
# STAGE_SETTINGS from its last good run.
set -e
stamp=$1
shift
inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift
for input in $inputs; do
    [ -e "$input" ] || { echo "$stamp: missing input $input"; exit 1; }
done

key=$( { for input in $inputs; do
             if [ -d "$input" ]; then
                 find "$input" -type f | sort | xargs sha256sum
             else
                 sha256sum "$input"
             fi
         done
         printf '%s\n' "$STAGE_SETTINGS"; } | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "$(basename "$stamp" .stamp): up to date"
    exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$key" > "$stamp"
