#!/bin/sh
# Hand-off SDC check

# Each file must read on its own: no sourced file, no Tcl variable and no absolute path, which would name
# a file of this machine's installation. It must also define a clock, so that an empty or cut file fails.
[ $# -gt 0 ] || { echo "check_sdc: FAIL no SDC named"; exit 1; }
failed=0
for sdc in "$@"; do
    if [ ! -s "$sdc" ]; then
        echo "check_sdc: FAIL $sdc is missing or empty"
        failed=$((failed + 1))
        continue
    fi
    faults=$(grep -n -E '(^|[^[:alnum:]_])source([^[:alnum:]_]|$)|\$|(^|[[:space:]"{[])/[[:alnum:]_.]' "$sdc")
    if ! grep -q '^[[:space:]]*create_clock[[:space:]]' "$sdc"; then
        faults="${faults:+$faults
}no create_clock"
    fi
    if [ -n "$faults" ]; then
        echo "check_sdc: FAIL $sdc"
        echo "$faults" | head -5 | sed 's/^/    /'
        failed=$((failed + 1))
    else
        echo "check_sdc: PASS $sdc"
    fi
done
echo "check_sdc: $failed of $# failed"
[ $failed = 0 ]
