#!/bin/sh
# Show the own antenna check passing a net whose met3 joins its driver on met3, failing the same net when its
# met3 reaches the driver only through met4 (tests/antenna): the driver's diffusion then does not protect the
# gate while met3 is etched, and met3's limit without diffusion applies; and failing a net of 1,160 um of met3
# into one gate with three diodes beside it, whose diffusion raises the limit but does not lower the ratio;
# and failing on a cell LEF without gate areas, which it cannot judge.
# Arguments: build folder. Settings: OWN_TECH_LEF, OWN_CELL_LEF, OWN_SRAM_LEF.
set -u
build=$1
mkdir -p "$build"
status=0
for case in direct hop diodes; do
	if [ -f tests/antenna/$case.def ]; then
		cp tests/antenna/$case.def "$build/$case.def"
	else
		sed -e "/@ROUTE@/{r tests/antenna/$case.route" -e "d}" tests/antenna/case.def.in > "$build/$case.def"
	fi
	cat > "$build/$case.tcl" <<TCL
read_lef $OWN_TECH_LEF
read_lef $OWN_CELL_LEF
read_def $build/$case.def
write_db $build/$case.odb
TCL
	if ! openroad -no_init -exit "$build/$case.tcl" > "$build/$case.read.log" 2>&1 || [ ! -f "$build/$case.odb" ]; then
		tail -5 "$build/$case.read.log"; echo "OWN_ANTENNA_SELFTEST FAIL: case $case did not load"; exit 1
	fi
	OWN_ODB=$build/$case.odb OWN_ANTENNA_REPORT=$build/$case.rpt \
		openroad -python -no_init scripts/own_antenna.py > "$build/$case.log" 2>&1
	code=$?
	grep '^own_antenna\|^OWN_ANTENNA' "$build/$case.log" | sed "s/^/$case: /"
	case $case in
	direct)
		if [ $code -ne 0 ] || ! grep -q '^OWN_ANTENNA PASS' "$build/$case.log"; then
			echo "OWN_ANTENNA_SELFTEST FAIL: the check failed the net joined on met3"; status=1
		fi ;;
	hop)
		if [ $code -eq 0 ] || ! grep -q '^long met3 ' "$build/$case.rpt" || grep -q '^long met4 ' "$build/$case.rpt"; then
			echo "OWN_ANTENNA_SELFTEST FAIL: the check did not fail met3 alone on the net joined through met4"; status=1
		fi ;;
	diodes)
		if [ $code -eq 0 ] || ! grep -q '^long met3 ' "$build/$case.rpt"; then
			echo "OWN_ANTENNA_SELFTEST FAIL: the check did not fail met3 on the diode-protected long net"; status=1
		fi ;;
	esac
done
# A LEF without gate areas is an unread input, not a pass
grep -v 'ANTENNAGATEAREA' "$OWN_CELL_LEF" > "$build/no_gate_area.lef"
OWN_CELL_LEF=$build/no_gate_area.lef OWN_ODB=$build/direct.odb OWN_ANTENNA_REPORT=$build/unread.rpt \
	openroad -python -no_init scripts/own_antenna.py > "$build/unread.log" 2>&1
code=$?
grep '^OWN_ANTENNA' "$build/unread.log" | sed "s/^/unread: /"
if [ $code -eq 0 ] || ! grep -q 'have no antenna area in the LEFs' "$build/unread.log"; then
	echo "OWN_ANTENNA_SELFTEST FAIL: the check ran on a cell LEF without gate areas"; status=1
fi
[ $status -eq 0 ] && echo "OWN_ANTENNA_SELFTEST PASS: the check fails met3 where the driver is joined only through met4, where diodes guard a gate on a long net, and on a LEF without gate areas"
exit $status
