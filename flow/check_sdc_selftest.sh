#!/bin/sh
# Hand-off SDC check self-test

set -u
work=$1
shift
check=${CHECK_SDC:-flow/check_sdc.sh}
rm -rf "$work"
mkdir -p "$work"
failed=0

expect() {
    verdict=$1
    label=$2
    shift 2
    if sh "$check" "$@" > "$work/check.log" 2>&1; then
        status=pass
    else
        status=fail
    fi
    if [ "$status" = "$verdict" ]; then
        echo "check_sdc_selftest: PASS $label ($status)"
    else
        echo "check_sdc_selftest: FAIL $label gave $status, expected $verdict"
        sed 's/^/    /' "$work/check.log"
        failed=$((failed + 1))
    fi
}

# Write a plain SDC with one extra line
plain() {
    {
        echo "create_clock -name clk -period 12.4750 [get_ports {clk}]"
        echo "set_input_delay 5.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_rx.word_reg/CLK}] [get_ports {link_data[0]}]"
        echo "$2"
    } > "$work/$1.sdc"
}

# Pass a plain SDC
plain plain "set_max_transition 1.5000 [current_design]"
expect pass "plain SDC" "$work/plain.sdc"

# Fail the constraints as the stages read them
for sdc in "$@"; do
    expect fail "unresolved $sdc" "$sdc"
done

# Fail each fault alone
plain source "source [file join [file dirname [info script]] lra_ports.tcl]"
expect fail "a sourced file" "$work/source.sdc"
plain variable 'set_input_delay 6.2 -clock clk -max $timing'
expect fail "a variable reference" "$work/variable.sdc"
plain installed "read_liberty /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
expect fail "an installed path" "$work/installed.sdc"
printf 'set_load -pin_load 0.0100 [get_ports {out_first}]\n' > "$work/clockless.sdc"
expect fail "no clock" "$work/clockless.sdc"
: > "$work/empty.sdc"
expect fail "an empty file" "$work/empty.sdc"
expect fail "a missing file" "$work/missing.sdc"

if [ $failed = 0 ]; then
    echo "check_sdc_selftest: 0 failed"
else
    echo "check_sdc_selftest: $failed failed"
    exit 1
fi
