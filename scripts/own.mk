# Project checks beside the sign-off command

PDK_ROOT ?= /opt/pdk
OWN_BUILD ?= build/own
OWN_FLOW ?= build/flow/lra
OWN_ODB ?= $(OWN_FLOW)/final.odb
OWN_NETLIST ?= $(OWN_FLOW)/final.v
OWN_SPEF_SS ?= $(OWN_FLOW)/views/lra_ss.spef
OWN_SPEF_FF ?= $(OWN_FLOW)/views/lra_ff.spef
OWN_SYNTH_NETLIST ?= $(OWN_FLOW)/synth.v
OWN_FOUR_STATE_NETLISTS ?= $(OWN_SYNTH_NETLIST) $(OWN_NETLIST)
OWN_FOUR_STATE_CYCLES ?= 3000
OWN_SCAN_NETLIST ?= $(OWN_NETLIST)
OWN_SCAN_CHAINS ?= $(OWN_FLOW)/scan_chains.txt
OWN_FLOORPLAN_DB ?= $(OWN_FLOW)/taps.odb
OWN_PLACED_DB ?= $(OWN_FLOW)/chains.odb
OWN_INSERTION_LIMIT_NS ?= 3.5
OWN_HOLD_LIMIT_PCT ?= 8
# Hold repair's cells (hold*) and the mend rounds' delay cells (<round>_placed_hold_*); registers whose RTL
# names hold _hold_ stay out, since no mend round's name is in theirs
OWN_HOLD_PATTERN ?= hold* *mend*_hold_*
OWN_SRAM_SLEW_LIMIT_NS ?= 0.5
OWN_SRAM_MACROS ?= 10
OWN_TIMEOUT ?= 600

OWN_KIT := $(PDK_ROOT)/sky130A/libs.ref
OWN_SIMULATE := python3 scripts/own_simulate.py
OWN_OPENROAD := timeout -k 30 $(OWN_TIMEOUT) openroad -no_init -threads 1 -exit
# Name the reason when a session ends without a verdict
OWN_NO_VERDICT = $$( [ $$code -eq 124 ] && echo "time-out after $(OWN_TIMEOUT) s" || echo "OpenROAD exit code $$code")
OWN_VIEWS := OWN_TECH_LEF=$(OWN_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	OWN_CELL_LEF=$(OWN_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	OWN_SRAM_LEF=$(OWN_KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	OWN_SRAM_LIB=$(OWN_KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	OWN_FLOW_SETTINGS=flow/settings.tcl OWN_FLOW_PARASITICS=flow/parasitics.tcl
OWN_LIB_ss := $(OWN_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
OWN_LIB_ff := $(OWN_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
OWN_SPEF_ss = $(OWN_SPEF_SS)
OWN_SPEF_ff = $(OWN_SPEF_FF)
OWN_CHECKS := own-four-state own-scan-shift own-clock own-sram-slew own-hold-buffers own-antenna
OWN_CLOCK_RUNS := func:ss func:ff shift:ss shift:ff
OWN_SRAM_MASTER := sky130_sram_2kbyte_1rw1r_32x512_8
OWN_SRAM_SLEW = $(OWN_VIEWS) OWN_ODB=$(OWN_ODB) OWN_CORNER=ss OWN_CELL_LIB=$(OWN_LIB_ss) OWN_SRAM_MACROS=$(OWN_SRAM_MACROS)

.PHONY: own-checks own-floorplan $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS))

# Run every check and self-test, and report each verdict
own-checks:
	@mkdir -p $(OWN_BUILD)
	@failed=""; for target in $(OWN_CHECKS) $(addsuffix -selftest,$(OWN_CHECKS)) own-floorplan; do \
		start=$$(date +%s); \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target; then verdict=PASS; else verdict=FAIL; failed="$$failed $$target"; fi; \
		echo "own-checks: $$target $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN_CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN_CHECKS PASS"

# Four-state simulation of the RTL and of each netlist
own-four-state:
	@mkdir -p $(OWN_BUILD)/four_state
	@$(OWN_SIMULATE) four-state --rtl --build $(OWN_BUILD)/four_state/rtl --cycles $(OWN_FOUR_STATE_CYCLES) --timeout 300
	@index=0; for netlist in $(OWN_FOUR_STATE_NETLISTS); do \
		index=$$((index + 1)); \
		$(OWN_SIMULATE) four-state --netlist $$netlist --build $(OWN_BUILD)/four_state/netlist_$$index \
			--cycles $(OWN_FOUR_STATE_CYCLES) --timeout 900 || exit 1; \
	done

# Float the D input of the out_valid register and expect unknown outputs
own-four-state-selftest:
	@mkdir -p $(OWN_BUILD)/selftest
	@if $(OWN_SIMULATE) four-state --netlist $(OWN_SYNTH_NETLIST) --build $(OWN_BUILD)/selftest/four_state \
		--fault u_framer.out_valid_reg --cycles 300 --timeout 300 > $(OWN_BUILD)/selftest/four_state.log 2>&1; then \
		echo "OWN_FOUR_STATE_SELFTEST FAIL: the check passed with out_valid floating"; exit 1; fi
	@grep -q '^FOUR_STATE FAIL' $(OWN_BUILD)/selftest/four_state.log || \
		{ tail -5 $(OWN_BUILD)/selftest/four_state.log; echo "OWN_FOUR_STATE_SELFTEST FAIL: the bench did not flag it"; exit 1; }
	@grep -m 3 'four_state: cycle' $(OWN_BUILD)/selftest/four_state.log
	@echo "OWN_FOUR_STATE_SELFTEST PASS: the check fails with out_valid floating"

# Shift through every chain
own-scan-shift:
	@mkdir -p $(OWN_BUILD)/scan_shift
	@$(OWN_SIMULATE) scan-shift --netlist $(OWN_SCAN_NETLIST) --chains $(OWN_SCAN_CHAINS) --build $(OWN_BUILD)/scan_shift

# Float one scan input in the middle of a chain and expect a mismatch
own-scan-shift-selftest:
	@mkdir -p $(OWN_BUILD)/selftest
	@if $(OWN_SIMULATE) scan-shift --netlist $(OWN_SCAN_NETLIST) --break-chain --build $(OWN_BUILD)/selftest/scan_shift \
		> $(OWN_BUILD)/selftest/scan_shift.log 2>&1; then \
		echo "OWN_SCAN_SHIFT_SELFTEST FAIL: the check passed with a broken chain"; exit 1; fi
	@grep -q '^SCAN_SHIFT FAIL' $(OWN_BUILD)/selftest/scan_shift.log || \
		{ tail -5 $(OWN_BUILD)/selftest/scan_shift.log; echo "OWN_SCAN_SHIFT_SELFTEST FAIL: the bench did not flag it"; exit 1; }
	@grep -E 'floating|marker run|no clean marker' $(OWN_BUILD)/selftest/scan_shift.log | head -4
	@if [ -f $(OWN_SCAN_CHAINS) ]; then \
		awk '$$1 == 0 { $$2 += 1 } $$1 == 1 { $$2 -= 1 } { print $$1, $$2 }' $(OWN_SCAN_CHAINS) > $(OWN_BUILD)/selftest/scan_chains_wrong.txt; \
		if $(OWN_SIMULATE) scan-shift --netlist $(OWN_SCAN_NETLIST) --chains $(OWN_BUILD)/selftest/scan_chains_wrong.txt \
			--build $(OWN_BUILD)/selftest/scan_chains > $(OWN_BUILD)/selftest/scan_chains.log 2>&1; then \
			echo "OWN_SCAN_SHIFT_SELFTEST FAIL: the check passed with wrong chain lengths"; exit 1; fi; \
		grep -q 'chain lengths differ' $(OWN_BUILD)/selftest/scan_chains.log || \
			{ tail -5 $(OWN_BUILD)/selftest/scan_chains.log; echo "OWN_SCAN_SHIFT_SELFTEST FAIL: no length mismatch reported"; exit 1; }; \
		grep 'the chain file says' $(OWN_BUILD)/selftest/scan_chains.log; \
		echo "own-scan-shift-selftest: the check fails on a wrong chain length"; \
	else \
		echo "own-scan-shift-selftest: note: no $(OWN_SCAN_CHAINS), so the length cross-check is not shown failing"; \
	fi
	@echo "OWN_SCAN_SHIFT_SELFTEST PASS: the check fails on a broken chain"

# Insertion delay and clock slew in each mode and corner
own-clock:
	@mkdir -p $(OWN_BUILD)/clock
	@failed=""; for run in $(OWN_CLOCK_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; log=$(OWN_BUILD)/clock/$$mode.$$corner.log; \
		case $$corner in ss) lib=$(OWN_LIB_ss); spef="$(OWN_SPEF_ss)";; ff) lib=$(OWN_LIB_ff); spef="$(OWN_SPEF_ff)";; esac; \
		echo "own-clock: $$mode $$corner, log in $$log"; \
		$(OWN_VIEWS) OWN_ODB=$(OWN_ODB) OWN_MODE=$$mode OWN_CORNER=$$corner OWN_SDC=constraints/lra_$$mode.sdc \
			OWN_CELL_LIB=$$lib OWN_SPEF="$$spef" OWN_REPORTS=$(OWN_BUILD)/clock OWN_INSERTION_LIMIT_NS=$(OWN_INSERTION_LIMIT_NS) \
			$(OWN_OPENROAD) scripts/own_clock.tcl > $$log 2>&1; code=$$?; \
		grep -E '^own_clock:|^OWN_CLOCK' $$log; \
		grep -q '^OWN_CLOCK [PF]A' $$log || echo "OWN_CLOCK FAIL: $$mode $$corner, no verdict, $(OWN_NO_VERDICT)"; \
		grep -q '^OWN_CLOCK PASS' $$log && [ $$code -eq 0 ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN_CLOCK FAIL:$$failed"; exit 1; fi; echo "OWN_CLOCK PASS: $(OWN_CLOCK_RUNS)"

# Copy the slow corner's SPEF without the net that the clock port's first load drives (remove), or with
# that net's resistors cut after the first (truncate). Arguments: remove or truncate, output SPEF.
OWN_CLOCK_PORT ?= clk
define own_clock_spef_fault
awk -v mode=$(1) -v port=$(OWN_CLOCK_PORT) ' \
	FNR == NR && $$1 == "*D_NET" { source = 0 } \
	FNR == NR && $$1 == "*P" && $$2 == port { source = 1 } \
	FNR == NR && source && $$1 == "*I" && $$3 == "I" && root == "" { split($$2, field, ":"); root = field[1] } \
	FNR == NR { next } \
	$$1 == "*D_NET" { inside = 1; target = 0; resistors = 0; kept = 0; block = "" } \
	!inside { print; next } \
	$$1 == "*I" && $$3 == "O" && index($$2, root ":") == 1 { target = 1 } \
	$$1 == "*RES" { resistors = 1 } \
	mode == "truncate" && target && resistors && $$1 != "*RES" && $$1 != "*END" && kept++ > 0 { next } \
	{ block = block $$0 "\n" } \
	$$1 == "*END" { inside = 0; if (target) { cut++; if (mode == "remove") next }; printf "%s", block } \
	END { if (cut != 1) { print "no single net driven by the first load of port " port > "/dev/stderr"; exit 1 } \
		print "own-clock-selftest: " mode " the net driven by " root ", the first load of port " port > "/dev/stderr" }' \
	$(OWN_SPEF_SS) $(OWN_SPEF_SS) > $(2)
endef

# Expect a failure under a 1 ps insertion limit, under a 1 ps clock-path transition limit, and on a SPEF whose
# clock root net is removed or truncated
own-clock-selftest:
	@mkdir -p $(OWN_BUILD)/selftest
	@printf 'source [file normalize constraints/lra_func.sdc]\nset_max_transition -clock_path 0.001 [get_clocks clk]\n' \
		> $(OWN_BUILD)/selftest/clock_slew.sdc
	@$(OWN_VIEWS) OWN_ODB=$(OWN_ODB) OWN_MODE=func OWN_CORNER=ss OWN_SDC=constraints/lra_func.sdc OWN_CELL_LIB=$(OWN_LIB_ss) \
		OWN_SPEF="$(OWN_SPEF_SS)" OWN_REPORTS=$(OWN_BUILD)/selftest OWN_INSERTION_LIMIT_NS=0.001 \
		$(OWN_OPENROAD) scripts/own_clock.tcl > $(OWN_BUILD)/selftest/clock_insertion.log 2>&1; \
		grep -q '^OWN_CLOCK FAIL' $(OWN_BUILD)/selftest/clock_insertion.log && \
		grep -q 'insertion delay .*, over ' $(OWN_BUILD)/selftest/clock_insertion.log || \
		{ tail -5 $(OWN_BUILD)/selftest/clock_insertion.log; echo "OWN_CLOCK_SELFTEST FAIL: no insertion delay failure"; exit 1; }
	@$(OWN_VIEWS) OWN_ODB=$(OWN_ODB) OWN_MODE=func OWN_CORNER=ss OWN_SDC=$(OWN_BUILD)/selftest/clock_slew.sdc \
		OWN_CELL_LIB=$(OWN_LIB_ss) OWN_SPEF="$(OWN_SPEF_SS)" OWN_REPORTS=$(OWN_BUILD)/selftest OWN_INSERTION_LIMIT_NS=1000 \
		$(OWN_OPENROAD) scripts/own_clock.tcl > $(OWN_BUILD)/selftest/clock_slew.log 2>&1; \
		grep -q '^OWN_CLOCK FAIL' $(OWN_BUILD)/selftest/clock_slew.log && \
		grep -q ' slew .* ns at ' $(OWN_BUILD)/selftest/clock_slew.log || \
		{ tail -5 $(OWN_BUILD)/selftest/clock_slew.log; echo "OWN_CLOCK_SELFTEST FAIL: no clock slew failure"; exit 1; }
	@grep -h -E 'insertion delay .*, over|clock tree pins, worst' $(OWN_BUILD)/selftest/clock_insertion.log $(OWN_BUILD)/selftest/clock_slew.log
	@for fault in remove truncate; do \
		spef=$(OWN_BUILD)/selftest/clock_$$fault.spef; log=$(OWN_BUILD)/selftest/clock_$$fault.log; \
		case $$fault in remove) expected='has no parasitics';; truncate) expected='has partial parasitics';; esac; \
		$(call own_clock_spef_fault,$$fault,$$spef) || { rm -f $$spef; echo "OWN_CLOCK_SELFTEST FAIL: no SPEF with a $$fault fault"; exit 1; }; \
		$(OWN_VIEWS) OWN_ODB=$(OWN_ODB) OWN_MODE=func OWN_CORNER=ss OWN_SDC=constraints/lra_func.sdc OWN_CELL_LIB=$(OWN_LIB_ss) \
			OWN_SPEF=$$spef OWN_REPORTS=$(OWN_BUILD)/selftest OWN_INSERTION_LIMIT_NS=$(OWN_INSERTION_LIMIT_NS) \
			$(OWN_OPENROAD) scripts/own_clock.tcl > $$log 2>&1; \
		rm -f $$spef; \
		grep -q '^OWN_CLOCK FAIL: .*, insertion delay not measured' $$log && grep -q "clock net of .* $$expected" $$log || \
			{ tail -5 $$log; echo "OWN_CLOCK_SELFTEST FAIL: no parasitics failure on the $$fault fault"; exit 1; }; \
		grep -h -E "clock net of .* $$expected|^OWN_CLOCK FAIL" $$log; \
	done
	@echo "OWN_CLOCK_SELFTEST PASS: the check fails under a 1 ps insertion limit, a 1 ps clock slew limit, and on a SPEF without the clock root net or with that net truncated"

# Slew at the data, address, mask and control inputs of every SRAM in func at ss
# Antenna ratios of every layer on the drawn wires, where a driver's or diode's diffusion counts only from the
# layer that joins it (scripts/own_antenna.py), with the gate areas of the flow's run-time copy of the SRAM LEF
OWN_ANTENNA_SRAM_LEF ?= $(OWN_FLOW)/../kit/$(OWN_SRAM_MASTER).lef
OWN_ANTENNA_TIMEOUT ?= 1800
OWN_ANTENNA_VIEWS = OWN_TECH_LEF=$(OWN_KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	OWN_CELL_LEF=$(OWN_KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef OWN_SRAM_LEF=$(OWN_ANTENNA_SRAM_LEF)
own-antenna:
	@mkdir -p $(OWN_BUILD)/antenna
	@env $(OWN_ANTENNA_VIEWS) OWN_ODB=$(OWN_ODB) OWN_ANTENNA_REPORT=$(OWN_BUILD)/antenna/antenna.rpt \
		timeout -k 30 $(OWN_ANTENNA_TIMEOUT) openroad -python -no_init scripts/own_antenna.py \
		> $(OWN_BUILD)/antenna/check.log 2>&1; code=$$?; \
		grep -E '^own_antenna:|^OWN_ANTENNA' $(OWN_BUILD)/antenna/check.log; \
		grep -q '^OWN_ANTENNA [PF]A' $(OWN_BUILD)/antenna/check.log || \
		echo "OWN_ANTENNA FAIL: no verdict, $$( [ $$code -eq 124 ] && echo "time-out after $(OWN_ANTENNA_TIMEOUT) s" || echo "exit code $$code")"; \
		grep -q '^OWN_ANTENNA PASS' $(OWN_BUILD)/antenna/check.log && [ $$code -eq 0 ]

# Pass a net joined to its driver on met3 and fail the same net joined only through met4
own-antenna-selftest:
	@env $(OWN_ANTENNA_VIEWS) sh scripts/own_antenna_selftest.sh $(OWN_BUILD)/selftest/antenna

own-sram-slew:
	@mkdir -p $(OWN_BUILD)/sram_slew
	@$(OWN_SRAM_SLEW) OWN_SDC=constraints/lra_func.sdc OWN_SPEF="$(OWN_SPEF_SS)" OWN_REPORTS=$(OWN_BUILD)/sram_slew \
		OWN_SRAM_SLEW_LIMIT_NS=$(OWN_SRAM_SLEW_LIMIT_NS) $(OWN_OPENROAD) scripts/own_sram_slew.tcl > $(OWN_BUILD)/sram_slew/check.log 2>&1; code=$$?; \
		grep -E '^own_sram_slew:|^OWN_SRAM_SLEW' $(OWN_BUILD)/sram_slew/check.log; \
		grep -q '^OWN_SRAM_SLEW [PF]A' $(OWN_BUILD)/sram_slew/check.log || echo "OWN_SRAM_SLEW FAIL: no verdict, $(OWN_NO_VERDICT)"; \
		grep -q '^OWN_SRAM_SLEW PASS' $(OWN_BUILD)/sram_slew/check.log && [ $$code -eq 0 ]

# Expect a failure under a 1 ps limit, with 2 pF on one din0[0] net, with one csb1 open, with the macros
# removed and with a named SPEF that does not exist
OWN_SRAM_SELFTEST := $(OWN_BUILD)/selftest/sram_slew
OWN_SRAM_FIRST := set sram [lindex [get_cells -hierarchical -filter "ref_name == $(OWN_SRAM_MASTER)"] 0]
own-sram-slew-selftest:
	@mkdir -p $(OWN_SRAM_SELFTEST)/limit $(OWN_SRAM_SELFTEST)/load $(OWN_SRAM_SELFTEST)/open $(OWN_SRAM_SELFTEST)/none $(OWN_SRAM_SELFTEST)/spef
	@printf '%s\n' 'source [file normalize constraints/lra_func.sdc]' '$(OWN_SRAM_FIRST)' \
		'puts "own_sram_slew_selftest: 2 pF added at [get_full_name $$sram]/din0\[0\]"' \
		'set_load 2.0 [get_nets -of_objects [get_pins -of_objects $$sram -filter "lib_pin_name == din0\[0\]"]]' \
		> $(OWN_SRAM_SELFTEST)/load.sdc
	@printf '%s\n' 'source [file normalize constraints/lra_func.sdc]' '$(OWN_SRAM_FIRST)' \
		'puts "own_sram_slew_selftest: csb1 of [get_full_name $$sram] disconnected"' \
		'[[sta::sta_to_db_inst $$sram] findITerm csb1] disconnect' > $(OWN_SRAM_SELFTEST)/open.sdc
	@printf '%s\n' 'source [file normalize constraints/lra_func.sdc]' \
		'foreach sram [get_cells -hierarchical -filter "ref_name == $(OWN_SRAM_MASTER)"] {' \
		'    odb::dbInst_destroy [sta::sta_to_db_inst $$sram]' '}' > $(OWN_SRAM_SELFTEST)/none.sdc
	@run() { case=$$1; shift; env $(OWN_SRAM_SLEW) OWN_SDC=constraints/lra_func.sdc OWN_SPEF="$(OWN_SPEF_SS)" \
			OWN_REPORTS=$(OWN_SRAM_SELFTEST)/$$case OWN_SRAM_SLEW_LIMIT_NS=$(OWN_SRAM_SLEW_LIMIT_NS) "$$@" \
			$(OWN_OPENROAD) scripts/own_sram_slew.tcl > $(OWN_SRAM_SELFTEST)/$$case.log 2>&1; }; \
		expect() { grep -q -F "$$2" $(OWN_SRAM_SELFTEST)/$$1.log && grep -q '^OWN_SRAM_SLEW FAIL' $(OWN_SRAM_SELFTEST)/$$1.log || \
			{ tail -5 $(OWN_SRAM_SELFTEST)/$$1.log; echo "OWN_SRAM_SLEW_SELFTEST FAIL: $$3"; exit 1; }; \
			grep -h '^OWN_SRAM_SLEW FAIL' $(OWN_SRAM_SELFTEST)/$$1.log; }; \
		run limit OWN_SRAM_SLEW_LIMIT_NS=0.001; \
		expect limit ' over 0.001 ns' "no failure under a 1 ps limit"; \
		run load OWN_SDC=$(OWN_SRAM_SELFTEST)/load.sdc; \
		pin=$$(sed -n 's/^own_sram_slew_selftest: 2 pF added at //p' $(OWN_SRAM_SELFTEST)/load.log); \
		before=$$(awk -v pin="$$pin" '$$2 == pin { print $$1 }' $(OWN_SRAM_SELFTEST)/limit/sram_slew.rpt); \
		after=$$(awk -v pin="$$pin" '$$2 == pin { print $$1 }' $(OWN_SRAM_SELFTEST)/load/sram_slew.rpt); \
		echo "own-sram-slew-selftest: $$pin at $$before ns as built, $$after ns with 2 pF"; \
		[ -n "$$before" ] && awk -v slew="$$before" -v limit=$(OWN_SRAM_SLEW_LIMIT_NS) 'BEGIN { exit !(slew <= limit) }' || \
			{ echo "OWN_SRAM_SLEW_SELFTEST FAIL: the chosen pin is not within the limit as built"; exit 1; }; \
		expect load "at $$pin, over" "the loaded pin was not flagged"; \
		run open OWN_SDC=$(OWN_SRAM_SELFTEST)/open.sdc; \
		expect open '/csb1 is not connected' "the open csb1 was not flagged"; \
		run none OWN_SDC=$(OWN_SRAM_SELFTEST)/none.sdc; \
		expect none 'no SRAM macro' "no failure without macros"; \
		run spef OWN_SPEF=$(OWN_SRAM_SELFTEST)/missing.spef; \
		expect spef 'missing SPEF' "no failure on a missing SPEF"
	@echo "OWN_SRAM_SLEW_SELFTEST PASS: the check fails under a 1 ps limit, with 2 pF on one SRAM input net, with an open SRAM input, without macros and on a missing SPEF"

# Hold buffer share of the standard-cell area
own-hold-buffers:
	@mkdir -p $(OWN_BUILD)/hold
	@OWN_ODB=$(OWN_ODB) OWN_HOLD_LIMIT_PCT=$(OWN_HOLD_LIMIT_PCT) OWN_HOLD_PATTERN='$(OWN_HOLD_PATTERN)' \
		$(OWN_OPENROAD) scripts/own_hold_buffers.tcl > $(OWN_BUILD)/hold/check.log 2>&1; code=$$?; \
		grep -E '^own_hold_buffers:|^OWN_HOLD' $(OWN_BUILD)/hold/check.log; \
		grep -q '^OWN_HOLD_BUFFERS [PF]A' $(OWN_BUILD)/hold/check.log || echo "OWN_HOLD_BUFFERS FAIL: no verdict, $(OWN_NO_VERDICT)"; \
		grep -q '^OWN_HOLD_BUFFERS PASS' $(OWN_BUILD)/hold/check.log && [ $$code -eq 0 ]

# Add delay cells named hold* to 9% of the area and expect a failure
own-hold-buffers-selftest:
	@mkdir -p $(OWN_BUILD)/selftest
	@OWN_ODB=$(OWN_ODB) OWN_HOLD_FAULT_ODB=$(OWN_BUILD)/selftest/hold_fault.odb OWN_HOLD_LIMIT_PCT=$(OWN_HOLD_LIMIT_PCT) \
		OWN_HOLD_PATTERN='$(OWN_HOLD_PATTERN)' $(OWN_OPENROAD) scripts/own_hold_buffers.tcl \
		> $(OWN_BUILD)/selftest/hold_fault.log 2>&1 || { tail -5 $(OWN_BUILD)/selftest/hold_fault.log; exit 1; }
	@grep -q 'more delay cells' $(OWN_BUILD)/selftest/hold_fault.log || { echo "OWN_HOLD_BUFFERS_SELFTEST FAIL: no faulty database"; exit 1; }
	@OWN_ODB=$(OWN_BUILD)/selftest/hold_fault.odb OWN_HOLD_LIMIT_PCT=$(OWN_HOLD_LIMIT_PCT) OWN_HOLD_PATTERN='$(OWN_HOLD_PATTERN)' \
		$(OWN_OPENROAD) scripts/own_hold_buffers.tcl > $(OWN_BUILD)/selftest/hold.log 2>&1; \
		grep -q '^OWN_HOLD_BUFFERS FAIL: hold buffers' $(OWN_BUILD)/selftest/hold.log || \
		{ tail -5 $(OWN_BUILD)/selftest/hold.log; echo "OWN_HOLD_BUFFERS_SELFTEST FAIL: the check passed"; exit 1; }
	@grep '^OWN_HOLD_BUFFERS FAIL' $(OWN_BUILD)/selftest/hold.log
	@echo "OWN_HOLD_BUFFERS_SELFTEST PASS: the check fails with delay cells named hold* added at 9% of the original cell area"

# Utilization, aspect, macros, pins and chains, by the floorplan check on the stitched placement
own-floorplan:
	@mkdir -p $(OWN_BUILD)
	@CHECK_SETTINGS=flow/settings.tcl CHECK_FLOORPLAN_DB=$(OWN_FLOORPLAN_DB) CHECK_PLACED_DB=$(OWN_PLACED_DB) \
		$(OWN_OPENROAD) scripts/check_floorplan.tcl > $(OWN_BUILD)/floorplan.log 2>&1; code=$$?; \
		grep '^check_floorplan:' $(OWN_BUILD)/floorplan.log; \
		grep -q '^check_floorplan: [0-9]* failed' $(OWN_BUILD)/floorplan.log || echo "OWN_FLOORPLAN FAIL: no verdict, $(OWN_NO_VERDICT)"; \
		grep -q '^check_floorplan: 0 failed' $(OWN_BUILD)/floorplan.log && [ $$code -eq 0 ]
