# Implementation flow

FLOW_DESIGN ?= design.json
FLOW_BUILD ?= build/flow
PDK_ROOT ?= /opt/pdk
FLOW_FROM ?=

KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_STAGES := synth scan floorplan pins pdn taps place repair detail chains cts groute droute eco final gds

export FLOW_DIR := flow
export FLOW_OUT := $(FLOW_BUILD)/lra
export FLOW_SDC := constraints/lra_flow.sdc
export LIB_SS := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FF := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TECH_LEF := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF := $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
export SRAM_LIB := $(FLOW_BUILD)/kit/$(SRAM).lib
export SRAM_LIB_FAST := $(FLOW_BUILD)/kit/$(SRAM)_fast.lib
export SRAM_LEF := $(FLOW_BUILD)/kit/$(SRAM).lef

STAGE := flow/stage.sh
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -exit
COMMON := flow/kit.tcl flow/settings.tcl $(LIB_SS) $(LIB_FF) $(TECH_LEF) $(CELL_LEF)
TIMING := flow/parasitics.tcl flow/report.tcl constraints/lra_flow.sdc constraints/lra_clock.tcl constraints/lra_ports.tcl /opt/signoff/sdc.tcl
KIT := $(SRAM_LIB) $(SRAM_LIB_FAST) $(SRAM_LEF)

.PHONY: flow flow-ci flow-kit flow-redo flow-image flow-notes flow-notes-routed flow-routed flow-eco flow-image-routed flow-views flow-handoff \
	$(addprefix flow-,$(FLOW_STAGES))

flow: flow-detail flow-image

# Make run-time copies of the SRAM views, rewritten only when their content changes
flow-kit:
	@mkdir -p $(FLOW_BUILD)/kit $(FLOW_OUT)
	@python3 flow/sram_views.py $(KIT_REF)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib \
		$(KIT_REF)/sky130_sram_macros/lef/$(SRAM).lef $(SRAM_LIB).new $(SRAM_LIB_FAST).new $(SRAM_LEF).new
	@for file in $(KIT); do cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; done

flow-synth: flow-kit
	@python3 flow/lra_files.py $(FLOW_DESIGN) > $(FLOW_OUT)/files.f.new
	@cmp -s $(FLOW_OUT)/files.f.new $(FLOW_OUT)/files.f && rm $(FLOW_OUT)/files.f.new || mv $(FLOW_OUT)/files.f.new $(FLOW_OUT)/files.f
	@$(STAGE) synth flow/synth.tcl $(FLOW_DESIGN) $(FLOW_OUT)/files.f $$(grep -v '^-' $(FLOW_OUT)/files.f) $(LIB_SS) $(SRAM_LIB) -- \
		yosys -c flow/synth.tcl

flow-scan: flow-synth
	@$(STAGE) scan flow/scan.tcl $(COMMON) $(KIT) $(FLOW_OUT)/synth.v -- $(OPENROAD) flow/scan.tcl

flow-floorplan: flow-scan
	@$(STAGE) floorplan flow/floorplan.tcl $(COMMON) $(KIT) $(FLOW_OUT)/scan.odb -- $(OPENROAD) flow/floorplan.tcl

flow-pins: flow-floorplan
	@$(STAGE) pins flow/pins.tcl $(COMMON) $(KIT) $(FLOW_OUT)/floorplan.odb -- $(OPENROAD) flow/pins.tcl

flow-pdn: flow-pins
	@$(STAGE) pdn flow/pdn.tcl $(COMMON) $(KIT) $(FLOW_OUT)/pins.odb -- $(OPENROAD) flow/pdn.tcl

flow-taps: flow-pdn
	@$(STAGE) taps flow/taps.tcl $(COMMON) $(KIT) $(FLOW_OUT)/pdn.odb -- $(OPENROAD) flow/taps.tcl

flow-place: flow-taps
	@$(STAGE) place flow/place.tcl $(COMMON) $(KIT) $(TIMING) $(FLOW_OUT)/taps.odb -- $(OPENROAD) flow/place.tcl

flow-repair: flow-place
	@$(STAGE) repair flow/repair.tcl $(COMMON) $(KIT) $(TIMING) $(FLOW_OUT)/place.odb -- $(OPENROAD) flow/repair.tcl

flow-detail: flow-repair
	@$(STAGE) detail flow/detail.tcl $(COMMON) $(KIT) $(TIMING) $(FLOW_OUT)/repair.odb -- $(OPENROAD) flow/detail.tcl

# Draw the placed layout
flow-image: flow-detail
	@$(STAGE) image flow/image.tcl flow/image.py $(COMMON) $(KIT) $(FLOW_OUT)/placed.odb -- \
		sh -c '$(OPENROAD) flow/image.tcl && python3 flow/image.py'

# Stitch the scan chains by location
flow-chains: flow-detail
	@$(STAGE) chains flow/chains.tcl $(COMMON) $(KIT) $(FLOW_OUT)/placed.odb -- $(OPENROAD) flow/chains.tcl

flow-cts: flow-chains
	@$(STAGE) cts flow/cts.tcl $(COMMON) $(KIT) $(TIMING) $(FLOW_OUT)/chains.odb -- $(OPENROAD) flow/cts.tcl

flow-groute: flow-cts
	@$(STAGE) groute flow/groute.tcl $(COMMON) $(KIT) $(TIMING) $(FLOW_OUT)/cts.odb -- $(OPENROAD) flow/groute.tcl

flow-droute: flow-groute
	@$(STAGE) droute flow/droute.tcl flow/rounds.tcl $(COMMON) $(KIT) $(FLOW_OUT)/groute.odb -- $(OPENROAD) flow/droute.tcl

# Repair the last slew, setup and hold faults on the extracted wires, and route the changes
RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
flow-eco: flow-droute
	@$(STAGE) eco flow/eco.tcl flow/reroute.tcl flow/rounds.tcl $(COMMON) $(KIT) $(TIMING) $(RCX).max.calibre $(RCX).min.calibre $(FLOW_OUT)/droute.odb -- \
		env RCX_MAX=$(RCX).max.calibre RCX_MIN=$(RCX).min.calibre $(OPENROAD) flow/eco.tcl

# The final stage takes the detailed route (FINAL_FROM=droute), since the post-route repair stage (FINAL_FROM=eco)
# stops in its route with DRT-0206 on the routed database (record "Third routing pass")
FINAL_FROM ?= droute
flow-final: flow-$(FINAL_FROM)
	@$(STAGE) final flow/final.tcl $(COMMON) $(KIT) $(FLOW_OUT)/$(FINAL_FROM).odb -- env FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/final.tcl

# Stream the routed layout with the cells' and the SRAMs' layouts
LAYOUT_TECH := /opt/orfs/flow/platforms/sky130hd/sky130hd.lyt
CELL_GDS := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_REF)/sky130_sram_macros/gds/$(SRAM).gds
flow-gds: flow-final
	@$(STAGE) gds flow/gds.py $(LAYOUT_TECH) $(FLOW_OUT)/final.def $(CELL_GDS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) -- \
		$(PYTHON_EXE) flow/gds.py $(LAYOUT_TECH) "" $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds $(CELL_GDS)

# Draw the routed layout
flow-image-routed: flow-final
	@$(STAGE) image_routed flow/image.tcl flow/image.py $(COMMON) $(KIT) $(FLOW_OUT)/final.odb -- \
		sh -c 'IMAGE_DB=final IMAGE_NAME=routed $(OPENROAD) flow/image.tcl && IMAGE_NAME=routed python3 flow/image.py'

flow-routed: flow-gds flow-image-routed

# Timing views and parasitics of each corner, each in a session of its own
VIEW_CORNERS := ss tt ff
VIEW_LIB_ss := $(LIB_SS)
VIEW_LIB_tt := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff := $(LIB_FF)
VIEW_RC_ss := max
VIEW_RC_tt := nom
VIEW_RC_ff := min
VIEW_INPUTS := flow/settings.tcl $(TECH_LEF) $(CELL_LEF) $(KIT) constraints/lra_func.sdc constraints/lra_clock.tcl \
	constraints/lra_ports.tcl /opt/signoff/sdc.tcl $(FLOW_OUT)/final.odb
.PHONY: $(addprefix flow-views-,$(VIEW_CORNERS))
$(addprefix flow-views-,$(VIEW_CORNERS)): flow-views-%: flow-final
	@$(STAGE) views_$* flow/views.tcl $(VIEW_INPUTS) $(VIEW_LIB_$*) $(RCX).$(VIEW_RC_$*).calibre -- \
		env VIEW_CORNER=$* VIEW_LIB=$(VIEW_LIB_$*) VIEW_RCX=$(RCX).$(VIEW_RC_$*).calibre $(OPENROAD) flow/views.tcl

# Time each mode at each corner on the extracted parasitics
TIMING_RUNS := func_ss func_tt func_ff shift_ss shift_ff
.PHONY: flow-timing $(addprefix flow-timing-,$(TIMING_RUNS))
$(addprefix flow-timing-,$(TIMING_RUNS)): flow-timing-%: flow-views
	@$(STAGE) timing_$* flow/mode_timing.tcl $(VIEW_INPUTS) constraints/lra_shift.sdc $(FLOW_OUT)/views/lra_$(lastword $(subst _, ,$*)).spef -- \
		env VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
		VIEW_LIB=$(VIEW_LIB_$(lastword $(subst _, ,$*))) $(OPENROAD) flow/mode_timing.tcl
flow-timing: $(addprefix flow-timing-,$(TIMING_RUNS))

flow-views: $(addprefix flow-views-,$(VIEW_CORNERS))

# Collect the hand-off views: GDS, LEF abstract, Liberty and SPEF of each corner, netlist, and SDC of each mode
HANDOFF := $(FLOW_OUT)/handoff
flow-handoff: flow-routed flow-views flow-timing
	@mkdir -p $(HANDOFF)
	@cp $(FLOW_OUT)/final.gds $(HANDOFF)/lra.gds
	@cp $(FLOW_OUT)/final.lef $(HANDOFF)/lra.lef
	@cp $(FLOW_OUT)/final.v $(HANDOFF)/lra.v
	@for corner in $(VIEW_CORNERS); do cp $(FLOW_OUT)/views/lra_$$corner.lib $(FLOW_OUT)/views/lra_$$corner.spef $(HANDOFF)/; done
	@cp constraints/lra_func.sdc constraints/lra_shift.sdc constraints/lra_clock.tcl constraints/lra_ports.tcl $(HANDOFF)/
	@ls $(HANDOFF) | sed 's/^/flow: hand-off /'

# Restart from one stage, e.g. make flow-redo FLOW_FROM=floorplan, or FLOW_FROM=cts FLOW_TARGET=flow-routed
FLOW_TARGET ?= flow
flow-redo:
	@found=0; for stage in $(FLOW_STAGES) image; do \
		[ "$$stage" = "$(FLOW_FROM)" ] && found=1; [ $$found = 1 ] && rm -f $(FLOW_OUT)/$$stage.stamp; \
	done; [ $$found = 1 ] || { echo "flow: FLOW_FROM must name one of $(FLOW_STAGES) image"; exit 1; }
	@$(MAKE) --no-print-directory $(FLOW_TARGET)

# Hold the placed design with its chains and the settings to the floorplan and scan targets
CHECK_ENV := CHECK_SETTINGS=flow/settings.tcl CHECK_FLOORPLAN_DB=$(FLOW_OUT)/taps.odb CHECK_PLACED_DB=$(FLOW_OUT)/chains.odb
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: flow-chains
	@$(CHECK_ENV) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_OUT)/reports/check_floorplan.txt | grep '^check_floorplan:'
	@grep -q '^check_floorplan: 0 failed' $(FLOW_OUT)/reports/check_floorplan.txt

check-floorplan-selftest: flow-chains
	@$(CHECK_ENV) CHECK_FAULTS=$(FLOW_BUILD)/selftest scripts/check_floorplan_selftest.sh

# Run the flow and its checks as CI does, then the early sign-off on the placed database
flow-ci: check-floorplan check-floorplan-selftest
	signoff run signoff/lra.toml -D flow=$(FLOW_BUILD) --early $(FLOW_OUT)/placed.odb

# Copy short report excerpts for the run records
NOTES := $(FLOW_BUILD)/../flow-notes
flow-notes: flow-detail
	@mkdir -p $(NOTES)
	@cat $(FLOW_OUT)/logs/*.usage > $(NOTES)/usage.txt
	@grep -E '^ +[0-9]+ +[0-9.E+-]+ +sky130|cells$$|Chip area' $(FLOW_OUT)/synth_stat.txt | tail -3 > $(NOTES)/synth_area.txt
	@for stage in place placed; do \
		cp $(FLOW_OUT)/reports/$$stage.summary.txt $(NOTES)/; \
		grep -A9 'Final congestion report' $(FLOW_OUT)/logs/$$([ $$stage = place ] && echo place || echo detail).log > $(NOTES)/$$stage.congestion.txt; \
		sed -n '1,/slack/p' $(FLOW_OUT)/reports/$$stage.setup_slow.rpt > $(NOTES)/$$stage.worst_setup_slow.txt; \
	done
	@-cp $(FLOW_OUT)/reports/check_floorplan.txt $(NOTES)/ 2>/dev/null
	@echo "flow: notes in $(NOTES)"

# Copy the routed stages' excerpts for the run records
flow-notes-routed: flow-handoff
	@mkdir -p $(NOTES)
	@cat $(FLOW_OUT)/logs/*.usage > $(NOTES)/usage.txt
	@for stage in cts groute; do \
		cp $(FLOW_OUT)/reports/$$stage.summary.txt $(NOTES)/; \
		sed -n '1,/slack/p' $(FLOW_OUT)/reports/$$stage.setup_slow.rpt > $(NOTES)/$$stage.worst_setup_slow.txt; \
		sed -n '1,/slack/p' $(FLOW_OUT)/reports/$$stage.hold_fast.rpt > $(NOTES)/$$stage.worst_hold_fast.txt; \
	done
	@cp $(FLOW_OUT)/reports/cts.skew.rpt $(NOTES)/cts.skew.txt
	@grep -A9 'Final congestion report' $(FLOW_OUT)/logs/groute.log > $(NOTES)/groute.congestion.txt
	@grep -E 'DRT-0199|Number of violations|Total wire length|Total number of vias|Elapsed' $(FLOW_OUT)/logs/droute.log | tail -20 > $(NOTES)/droute.txt
	@for run in $(TIMING_RUNS); do cat $(FLOW_OUT)/reports/timing_$$run.summary.txt; done > $(NOTES)/routed.timing.txt
	@for run in func_ss shift_ff; do sed -n '1,/slack/p' $(FLOW_OUT)/reports/timing_$$run.setup.rpt > $(NOTES)/routed.$$run.worst_setup.txt; \
		sed -n '1,/slack/p' $(FLOW_OUT)/reports/timing_$$run.hold.rpt > $(NOTES)/routed.$$run.worst_hold.txt; done
	@-cp $(FLOW_OUT)/routed.png $(NOTES)/ 2>/dev/null
	@echo "flow: routed notes in $(NOTES)"

# Rebuild the level to GDS and its views, run the whole sign-off, then the project's own checks
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_ARGS ?=
OWN_ARGS := OWN_FLOW=$(FLOW_OUT) OWN_ODB=$(FLOW_OUT)/final.odb OWN_NETLIST=$(FLOW_OUT)/final.v \
	OWN_SPEF_SS=$(FLOW_OUT)/views/lra_ss.spef OWN_SPEF_FF=$(FLOW_OUT)/views/lra_ff.spef \
	OWN_SCAN_CHAINS=$(FLOW_OUT)/scan_chains.txt OWN_SYNTH_NETLIST=$(FLOW_OUT)/synth.v OWN_FLOORPLAN_DB=$(FLOW_OUT)/taps.odb OWN_PLACED_DB=$(FLOW_OUT)/chains.odb
.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory flow-handoff
	@status=0; \
	signoff run $(or $(SIGNOFF_CONFIG),signoff/lra.toml) -D flow=$(FLOW_BUILD) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -f scripts/own.mk own-checks $(OWN_ARGS) || status=1; \
	exit $$status
