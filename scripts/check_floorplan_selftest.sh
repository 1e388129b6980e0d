#!/bin/sh
# Floorplan check self-test

set -e
faults=$CHECK_FAULTS
good_settings=$CHECK_SETTINGS
mkdir -p "$faults"

echo "selftest: writing faulty databases"
openroad -no_init -exit scripts/check_floorplan_faults.tcl > "$faults/faults.log" 2>&1 || { tail "$faults/faults.log"; exit 1; }

# Run the check on the good inputs first.
# A check that already fails there would fail on its bad input whatever the fault, so that input shows nothing.
echo "selftest: checking the good database"
openroad -no_init -exit scripts/check_floorplan.tcl > "$faults/good.log" 2>&1 || true
grep -q '^check_floorplan: [0-9]* failed' "$faults/good.log" || { tail "$faults/good.log"; echo "selftest: FAIL no verdict on the good database"; exit 1; }
grep '^check_floorplan: FAIL' "$faults/good.log" | sed 's/^check_floorplan: FAIL \([a-z_]*\):.*/selftest: the good database already fails \1/' | sort -u

# Expect the named check to fail on one bad input, having passed on the input that the fault was made from
expect_failure() {
    check=$1
    log="$faults/$check.$2.log"
    reference=${5:-$faults/good.log}
    if ! grep -q "^check_floorplan: PASS $check:" "$reference" || grep -q "^check_floorplan: FAIL $check:" "$reference"; then
        echo "selftest: FAIL $check does not pass on the input that its fault was made from, so the fault shows nothing"
        return 1
    fi
    if CHECK_SETTINGS=$3 CHECK_PLACED_DB=$4 openroad -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1; then
        echo "selftest: FAIL $check passed on $2"
        return 1
    fi
    if ! grep -q "check_floorplan: FAIL $check:" "$log"; then
        echo "selftest: FAIL $check did not report on $2"
        return 1
    fi
    echo "selftest: $check fails on $2, as it must"
}

# Feed bad settings
bad_settings() {
    sed "$2" "$good_settings" > "$faults/$1.tcl"
    expect_failure "$1" settings "$faults/$1.tcl" "$CHECK_PLACED_DB"
}
status=0
bad_settings utilization 's/^set target_utilization .*/set target_utilization 0.40/' || status=1
bad_settings placed_utilization 's/^set target_utilization .*/set target_utilization 0.30/' || status=1
bad_settings aspect 's/^set aspect_ratio .*/set aspect_ratio 1.0/' || status=1
bad_settings row_orientation 's/^set macro_row_orients .*/set macro_row_orients {R0 R0 MX}/' || status=1
bad_settings routing_layers 's/^set signal_layers .*/set signal_layers {met1 met5}/' || status=1

# Feed bad databases
for check in supply_pins output_pins link_pins south_pins scan_pins routing_layers orientation macro_rows gap_supplies macro_place halo scan_flops macro_count chains chain_order; do
    expect_failure "$check" database "$good_settings" "$faults/$check.odb" || status=1
done

# Show the reach check passing with every register at its pin, then catching the moved and the missing registers alone
base_log="$faults/register_reach.base.log"
CHECK_PLACED_DB="$faults/register_reach_base.odb" openroad -no_init -exit scripts/check_floorplan.tcl > "$base_log" 2>&1 || true
grep -E '^check_floorplan: (PASS|FAIL) register_reach:' "$base_log" | sed 's/^check_floorplan:/selftest: with every register at its pin,/'

# Expect the reach check to fail on exactly the faulted groups
reach_failure() {
    expect_failure register_reach "$1" "$good_settings" "$faults/register_reach_$1.odb" "$base_log" || return 1
    grep -q "^check_floorplan: FAIL register_reach:.*missed by $2\$" "$faults/register_reach.$1.log" && return 0
    echo "selftest: FAIL register_reach on $1 did not single out $2"
    return 1
}
reach_failure moved_registers "bank 0, link 1" || status=1
reach_failure empty_bank "bank 3" || status=1

if [ $status -ne 0 ]; then
    echo "selftest: some checks did not fail on their bad input"
    exit 1
fi
echo "selftest: every check failed on its bad input"
