#!/bin/sh
# Stage stamp self-test

set -u
stage=${1:-flow/stage.sh}
work=${2:-build/selftest/stage}
rm -rf "$work"
mkdir -p "$work"
FLOW_OUT=$work/out
export FLOW_OUT
failed=0

# Write a small SPEF with the given date and one net capacitance
spef() {
    printf '*SPEF "ieee 1481-1999"\n*DESIGN "lra"\n*DATE "%s"\n*VENDOR "The OpenROAD Project"\n\n*D_NET net1 %s\n*END\n' \
        "$2" "$3" > "$1"
}

# Run the stage on one input and count the runs of its command
run() {
    "$stage" selftest "$@" -- sh -c "echo run >> $work/runs" > "$work/stage.log" 2>&1
}

runs() {
    [ -f "$work/runs" ] && wc -l < "$work/runs" | tr -d ' ' || echo 0
}

result() {
    if [ "$1" = 0 ]; then
        echo "stage_selftest: PASS $2"
    else
        echo "stage_selftest: FAIL $2"
        sed 's/^/    /' "$work/stage.log"
        failed=$((failed + 1))
    fi
}

# Run once on the first extraction
spef "$work/a.spef" "04:30:24 Saturday December 26, 2026" 0.0125
run "$work/a.spef"
[ $? = 0 ] && [ "$(runs)" = 1 ]
result $? "first run of the stage"

# Skip a SPEF that differs only in its date
spef "$work/a.spef" "07:45:30 Saturday December 26, 2026" 0.0125
before=$(runs)
run "$work/a.spef"
[ $? = 0 ] && [ "$(runs)" = "$before" ] && grep -q 'is up to date' "$work/stage.log"
result $? "a SPEF that differs only in *DATE keeps the stamp"

# Run again on a changed capacitance
spef "$work/a.spef" "07:45:30 Saturday December 26, 2026" 0.0126
before=$(runs)
run "$work/a.spef"
[ $? = 0 ] && [ "$(runs)" = $((before + 1)) ]
result $? "a changed capacitance runs the stage again"

# Run again on a changed input of another kind
echo "set period 12.475" > "$work/settings.tcl"
run "$work/a.spef" "$work/settings.tcl"
echo "set period 12.5" > "$work/settings.tcl"
before=$(runs)
run "$work/a.spef" "$work/settings.tcl"
[ $? = 0 ] && [ "$(runs)" = $((before + 1)) ]
result $? "a changed script runs the stage again"

# Stop on a missing input, without running the command or writing a stamp
rm -f "$FLOW_OUT/selftest.stamp"
before=$(runs)
run "$work/a.spef" "$work/missing.spef"
status=$?
[ $status != 0 ] && [ "$(runs)" = "$before" ] && [ ! -f "$FLOW_OUT/selftest.stamp" ] && grep -q 'missing' "$work/stage.log"
result $? "a missing input stops the stage (exit $status)"

if [ $failed = 0 ]; then
    echo "stage_selftest: 0 failed"
else
    echo "stage_selftest: $failed failed"
    exit 1
fi
