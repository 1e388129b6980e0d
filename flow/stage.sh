#!/bin/sh
# Flow stage runner

set -e
name=$1
shift
inputs=""
while [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift

mkdir -p "$FLOW_OUT/logs"
stamp="$FLOW_OUT/$name.stamp"
for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "flow: $name needs $input, which is missing" >&2
        exit 1
    fi
done
# Skip the stage when its inputs and command are unchanged. A SPEF is hashed without its *DATE line, so
# that an extraction run again on the same wires leaves the later stages up to date.
hash=$(
    echo "$*"
    for input in $inputs; do
        case $input in
            *.spef) sed '/^\*DATE /d' "$input" ;;
            *) cat "$input" ;;
        esac | sha256sum | cut -d' ' -f1
    done
)
hash=$(echo "$hash" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "flow: $name is up to date"
    exit 0
fi

rm -f "$stamp"
log="$FLOW_OUT/logs/$name.log"
echo "flow: running $name (log in $log)"
start=$(date +%s)
if ! /usr/bin/time -f "peak memory %M kB" -o "$FLOW_OUT/logs/$name.time" "$@" > "$log" 2>&1; then
    tail -20 "$log" >&2
    echo "flow: $name failed" >&2
    exit 1
fi
# Stop on errors, and on constraints that match nothing
if grep -E -q "^\[ERROR|^\[WARNING STA-[0-9]+\].*not found" "$log"; then
    grep -E "^\[ERROR|^\[WARNING STA-[0-9]+\].*not found" "$log" >&2
    echo "flow: $name reported an error" >&2
    exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "$name $seconds s, $(cat "$FLOW_OUT/logs/$name.time")" > "$FLOW_OUT/logs/$name.usage"
echo "$hash" > "$stamp"
echo "flow: $name done in $seconds s, $(cat "$FLOW_OUT/logs/$name.time")"
