# Implementation flow

FLOW_DESIGN ?= design.json
FLOW_BUILD ?= build/flow
PDK_ROOT ?= /opt/pdk
FLOW_FROM ?=

KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_STAGES := synth scan floorplan pins pdn taps place repair detail chains cts groute droute extract eco mend final gds

export FLOW_DIR := flow
export FLOW_OUT := $(FLOW_BUILD)/lra
export FLOW_SDC := constraints/lra_flow.sdc
export LIB_SS := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FF := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TECH_LEF := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF := $(FLOW_BUILD)/kit/sky130_fd_sc_hd.lef
export SRAM_LIB := $(FLOW_BUILD)/kit/$(SRAM).lib
export SRAM_LIB_FAST := $(FLOW_BUILD)/kit/$(SRAM)_fast.lib
export SRAM_LEF := $(FLOW_BUILD)/kit/$(SRAM).lef

STAGE := flow/stage.sh
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -exit
COMMON := flow/kit.tcl flow/settings.tcl $(LIB_SS) $(LIB_FF) $(TECH_LEF) $(CELL_LEF)
TIMING := flow/parasitics.tcl flow/report.tcl constraints/lra_flow.sdc constraints/lra_clock.tcl constraints/lra_ports.tcl /opt/signoff/sdc.tcl
KIT := $(SRAM_LIB) $(SRAM_LIB_FAST) $(SRAM_LEF)

.PHONY: flow flow-ci flow-kit flow-redo flow-image flow-routed flow-extract flow-eco-repair flow-eco flow-eco-repair-revision flow-eco-route-revision flow-eco-revision flow-eco-gds flow-image-routed flow-views flow-handoff \
	$(addprefix flow-,$(FLOW_STAGES))

flow: flow-detail flow-image

# Make run-time copies of the SRAM views and of the cells' LEF, rewritten only when their content changes
flow-kit:
	@mkdir -p $(FLOW_BUILD)/kit $(FLOW_OUT)
	@python3 flow/sram_views.py $(KIT_REF)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib \
		$(KIT_REF)/sky130_sram_macros/lef/$(SRAM).lef $(SRAM_LIB).new $(SRAM_LIB_FAST).new $(SRAM_LEF).new
	@python3 flow/cell_views.py $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(CELL_LEF).new
	@for file in $(KIT) $(CELL_LEF); do cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; done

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
	@$(STAGE) pdn flow/pdn.tcl flow/supplies.tcl $(COMMON) $(KIT) $(FLOW_OUT)/pins.odb -- $(OPENROAD) flow/pdn.tcl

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
	@$(STAGE) groute flow/groute.tcl flow/clocked.tcl $(COMMON) $(KIT) $(TIMING) $(FLOW_OUT)/cts.odb -- $(OPENROAD) flow/groute.tcl

flow-droute: flow-groute
	@$(STAGE) droute flow/droute.tcl flow/rounds.tcl $(COMMON) $(KIT) $(FLOW_OUT)/groute.odb -- $(OPENROAD) flow/droute.tcl

# Extract the detailed route at the slow and fast corners, in a session of its own
RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
flow-extract: flow-droute
	@$(STAGE) extract flow/extract.tcl $(COMMON) $(KIT) $(RCX).max.calibre $(RCX).min.calibre $(FLOW_OUT)/droute.odb -- \
		env RCX_MAX=$(RCX).max.calibre RCX_MIN=$(RCX).min.calibre $(OPENROAD) flow/extract.tcl

# Repair the last slew, setup, hold and antenna faults on the extracted wires, and place the new cells. On the
# extracted wires slew is repaired 5% under the production revision's 1.0 ns, 37% under the base's 1.5 ns; the
# nets that the repair creates are repaired once more by the placement estimate, which a resize stage after the
# route did until commit 0c676b9.
PRODUCTION_SLEW_MARGIN := 37
flow-eco-repair: flow-extract
	@$(STAGE) eco_repair flow/eco.tcl flow/clock_sizing.tcl flow/frozen.tcl flow/clocked.tcl flow/reroute.tcl flow/abutment.tcl $(COMMON) $(KIT) $(TIMING) \
		$(FLOW_OUT)/droute.odb $(FLOW_OUT)/droute_slow.spef $(FLOW_OUT)/droute_fast.spef $(FLOW_OUT)/reports/droute.drc.rpt -- \
		env ECO_SLEW_MARGIN=$(PRODUCTION_SLEW_MARGIN) $(OPENROAD) flow/eco.tcl

# Route the changed nets in a session that holds the other nets' wires as fixed shapes, and read the result back
# into a database. The clock nets stay held unless their pins changed. lra's post-route repair routes every net
# again but the clock nets between the tree's buffers and into its clock gates, after diodes on the global
# route's antenna faults, with the clock leaf nets as signal nets; its antenna round routes every net once
# more (record "Routing every net after the repair"). A route
# of the changed nets alone does not converge there: the repair changed 3,563 nets, and their route with the
# 3,488 held nets beside the changed cells stood at 1,364 markers after 20 rounds; the route of every signal
# net with every clock net held stood at 145 markers after 20 rounds, and at 302 after its antenna round, in
# 6,299 s, 297 of them on met1 against held clock wires (record "Registers at their pins"). Each later pass
# also routes the held nets within 3 um of the last pass's markers.
HELD_ROUNDS ?= 20
HELD_THREADS ?= 12
HELD := flow/held_route.py flow/held_merge.tcl flow/supplies.tcl flow/settings.tcl $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
held_route = env HELD_DEF=$(1).def HELD_NETS=$(1).nets HELD_CELLS=$(1).cells HELD_OUT=$(2).def HELD_DB=$(2).odb \
	HELD_REPORT=$(3) HELD_RELEASE=$(4) HELD_ROUNDS=$(HELD_ROUNDS) HELD_PASSES=$(5) HELD_HALO=1 HELD_MARKER_HALO=3 \
	HELD_THREADS=$(HELD_THREADS) HELD_ANTENNA_ROUNDS=$(or $(6),1) sh -c 'python3 flow/held_route.py && $(OPENROAD) flow/held_merge.tcl'
flow-eco: flow-eco-repair
	@$(STAGE) eco $(HELD) $(addprefix $(FLOW_OUT)/eco_placed.,def nets cells) -- \
		$(call held_route,$(FLOW_OUT)/eco_placed,$(FLOW_OUT)/eco,$(FLOW_OUT)/reports/eco.drc.rpt,all,1)

# Mend a routed database on its extracted wires: repair the slew and capacitance faults that the extraction
# shows, buffer SRAM inputs over their limit, and route the changed nets with those of every marker of the
# router's check (clock nets among them) and every antenna fault around the held wires, with up to three
# antenna rounds. Arguments: target, the target before it, stage name, database and result under the output
# folder, extra inputs and settings of the repair, the route's passes (1 if empty; each later pass also
# routes the held nets within 3 um of the last pass's markers), and what the route frees: the changed and
# marked nets if empty, or 'all' for every net but the tree's nets between buffers and into clock gates, with
# one antenna round, as the routes after the post-route repair and the ECO do.
define mend_stages
.PHONY: $(1)-extract $(1)-repair $(1)
$(1)-extract: $(2)
	@$$(STAGE) $(3)_extract flow/rc.tcl $$(COMMON) $$(KIT) $$(RCX).max.calibre $$(RCX).min.calibre $$(FLOW_OUT)/$(4).odb -- \
		env RCX_MAX=$$(RCX).max.calibre RCX_MIN=$$(RCX).min.calibre RC_FROM=$(4) RC_TO=$(5) $$(OPENROAD) flow/rc.tcl
$(1)-repair: $(1)-extract
	@$$(STAGE) $(3)_repair flow/mend.tcl flow/sizing.tcl flow/frozen.tcl flow/clocked.tcl flow/reroute.tcl flow/abutment.tcl $$(COMMON) $$(KIT) $$(TIMING) $(6) \
		$$(FLOW_OUT)/$(4).odb $$(FLOW_OUT)/$(5)_slow.spef $$(FLOW_OUT)/$(5)_fast.spef -- \
		env $(7) MEND_FROM=$(4) MEND_RC=$(5) MEND_TO=$(5)_placed $$(OPENROAD) flow/mend.tcl
$(1): $(1)-repair
	@if grep -q . $$(FLOW_OUT)/$(5)_placed.nets || grep -q . $$(FLOW_OUT)/$(5)_placed.cells; then \
		$$(STAGE) $(3) $$(HELD) $$(addprefix $$(FLOW_OUT)/$(5)_placed.,def nets cells) -- \
		$$(call held_route,$$(FLOW_OUT)/$(5)_placed,$$(FLOW_OUT)/$(5),$$(FLOW_OUT)/reports/$(3).drc.rpt,$(or $(9),changed),$(or $(8),1),$(if $(9),1,3)); \
	else \
		echo "flow: $(3) changed no cell and no net, and takes $(4).odb as it stands"; \
		cp $$(FLOW_OUT)/$(4).odb $$(FLOW_OUT)/$(5).odb; \
	fi
endef

# Mend the repaired route in four rounds. On the resize run two rounds served: the first left 4 of 26 markers
# and no antenna fault, and the second, on those markers' 7 nets, left none that sign-off counts (record
# "Mending the routed database"). Each keeps the base's own limits with 5% margin: toward the production
# revision's 0.95 ns, the first changed 808 nets after the resized route with the registers at their pins, and
# the route of those nets with the held nets beside them stood at 743 markers after 16 rounds (record
# "Registers at their pins"). Each also mends hold with a delay cell at each endpoint under 50 ps and sizes the
# worst setup path's drivers, since the route of every net changes long nets and the tree's resized trunk
# nets: on the post-route repair of the ddcb700 build, with the nets between the tree's buffers held (53b108a),
# the first mend read setup -0.665 ns at ss, where the post-route repair had left +0.005 ns. The first round's
# route of 251 nets stood at 121 markers on met1 after its antenna round, and the second round's route of
# their 24 nets at 14. More passes of the second round, each freeing the held nets within 3 um of the last
# pass's markers, stood at 93 and about 300, so third and fourth rounds of one pass follow instead (5 markers,
# then 1, by the routes' own count; a second pass of the fourth round stood at 28).
# The first round also sizes the clock gates and buffers on the branch of the latest clock arrival at ss,
# on either edge, where it lies over 3.4 ns (MEND_CLOCK_EDGES, flow/clock_sizing.tcl).
BASE_MEND_ENV := MEND_HOLD=1 MEND_SETUP_SIZE=1
$(eval $(call mend_stages,flow-mend,flow-eco,mend,eco,mend,flow/clock_sizing.tcl,$(BASE_MEND_ENV) MEND_CLOCK_EDGES=1))
$(eval $(call mend_stages,flow-mend-again,flow-mend,mend_again,mend,mend_again,,$(BASE_MEND_ENV)))
$(eval $(call mend_stages,flow-mend-third,flow-mend-again,mend_third,mend_again,mend_third,,$(BASE_MEND_ENV)))
$(eval $(call mend_stages,flow-mend-fourth,flow-mend-third,mend_fourth,mend_third,mend_fourth,,$(BASE_MEND_ENV)))
$(eval $(call mend_stages,flow-mend-fifth,flow-mend-fourth,mend_fifth,mend_fourth,mend_fifth,,$(BASE_MEND_ENV)))
# A sixth round also sizes or buffers the drivers of nets still over their slew limit on the extracted wires,
# which repair_design leaves where its estimate reads a detoured route short: after the fifth round, one scan
# enable net with 13 loads and 13 diodes stood at 1.96 ns at ss (26 pins), behind a buf_16.
$(eval $(call mend_stages,flow-mend-sixth,flow-mend-fifth,mend_sixth,mend_fifth,mend_sixth,,$(BASE_MEND_ENV) MEND_WIRE_SLEW=1))
# Seventh and eighth rounds of the same kind route the last round's marked nets again, one pass each. On the
# build of commit 95825f5 the sixth round's route of its 3 new buffers' nets, with 21 held nets beside them,
# left 25 markers in five places, and the seventh's left 5, four of them where three long nets pass the east
# edge of bank 3's macro. A second pass of the seventh round, which also freed the held nets beside those
# markers, stood at 22.
$(eval $(call mend_stages,flow-mend-seventh,flow-mend-sixth,mend_seventh,mend_sixth,mend_seventh,,$(BASE_MEND_ENV) MEND_WIRE_SLEW=1))
$(eval $(call mend_stages,flow-mend-eighth,flow-mend-seventh,mend_eighth,mend_seventh,mend_eighth,,$(BASE_MEND_ENV) MEND_WIRE_SLEW=1))

# Fill the repaired route of the eighth round. A round that changes no cell and finds no net to route, since
# the round before left no marker and no fault, takes the database before it as it stands, where the router
# would stop on an empty route (DRT-0626). Filling an earlier round's database left its markers in the layout:
# on the build of a728f98 the seventh round's route left one short on met1, which sign-off found.
FINAL_FROM ?= mend_eighth
flow-final: flow-$(subst _,-,$(FINAL_FROM))
	@$(STAGE) final flow/final.tcl $(COMMON) $(KIT) $(FLOW_OUT)/$(FINAL_FROM).odb -- \
		env FINAL_FROM=$(FINAL_FROM) FINAL_TO=final $(OPENROAD) flow/final.tcl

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

# Production revision: repair the base's final database to the production limits, route every net again but the
# tree's nets between buffers and into clock gates as the post-route repair does, fill, and stream its layout. A
# route of the changed nets alone around the held wires stood still on this placement: the post-route repair's
# 297 changed nets stood at 122 to 132 markers after 20 rounds, every one a routed wire on met1 against a held
# via at a pin beside it (record "Routing every net after the repair").
ECO_OUT := $(FLOW_OUT)/eco
flow-eco-repair-revision: flow-views
	@mkdir -p $(ECO_OUT)
	@$(STAGE) lra_eco_repair eco/lra_eco.tcl flow/frozen.tcl flow/clocked.tcl flow/reroute.tcl flow/abutment.tcl $(COMMON) $(KIT) $(TIMING) \
		constraints/lra_eco_flow.sdc $(FLOW_OUT)/final.odb $(FLOW_OUT)/views/lra_ss.spef $(FLOW_OUT)/views/lra_ff.spef -- \
		env FLOW_SDC=constraints/lra_eco_flow.sdc $(OPENROAD) eco/lra_eco.tcl

flow-eco-route-revision: flow-eco-repair-revision
	@$(STAGE) lra_eco_route $(HELD) $(addprefix $(ECO_OUT)/lra_eco_placed.,def nets cells) -- \
		$(call held_route,$(ECO_OUT)/lra_eco_placed,$(ECO_OUT)/lra_eco_routed,$(FLOW_OUT)/reports/lra_eco.drc.rpt,all,1)

# Mend the ECO's markers and antenna faults in five rounds of one pass each, as the base's mend stages do,
# with the slew repair on the extracted wires (drivers sized on their wires, far loads buffered) and the hold
# and setup mends, since the ECO's route of every net lengthens nets and moves the skew as the base's does.
# The first round routes every net again but the held clock nets: on the 0d7c78e build its route of 494
# changed and marked nets around the held wires stood at 875 markers, 370 of them east of the middle macro
# row, and its route of every net at 4 (197757e). The second round's route of 840 nets around the held wires
# still stood at 259 to 267 markers after 20 rounds, and the production revision's transition at 466 pins over
# 1.0 ns before it (record "Routing every net after the repair"), so the second round routes every net again
# too (2,000 to 3,400 s a round); these rounds do not yet close lra_eco.
ECO_MEND_SDC := constraints/lra_eco_flow.sdc
ECO_MEND_ENV := FLOW_SDC=$(ECO_MEND_SDC) MEND_WIRE_SLEW=1 $(BASE_MEND_ENV)
$(eval $(call mend_stages,flow-eco-mend-revision,flow-eco-route-revision,lra_eco_mend,eco/lra_eco_routed,eco/lra_eco_mend,\
	$(ECO_MEND_SDC),$(ECO_MEND_ENV),,all))
$(eval $(call mend_stages,flow-eco-mend-again-revision,flow-eco-mend-revision,lra_eco_mend_again,eco/lra_eco_mend,eco/lra_eco_mend_again,\
	$(ECO_MEND_SDC),$(ECO_MEND_ENV),,all))
$(eval $(call mend_stages,flow-eco-mend-third-revision,flow-eco-mend-again-revision,lra_eco_mend_third,eco/lra_eco_mend_again,eco/lra_eco_mend_third,\
	$(ECO_MEND_SDC),$(ECO_MEND_ENV)))
$(eval $(call mend_stages,flow-eco-mend-fourth-revision,flow-eco-mend-third-revision,lra_eco_mend_fourth,eco/lra_eco_mend_third,eco/lra_eco_mend_fourth,\
	$(ECO_MEND_SDC),$(ECO_MEND_ENV)))
$(eval $(call mend_stages,flow-eco-mend-fifth-revision,flow-eco-mend-fourth-revision,lra_eco_mend_fifth,eco/lra_eco_mend_fourth,eco/lra_eco_mend_fifth,\
	$(ECO_MEND_SDC),$(ECO_MEND_ENV)))

# A setup round on the mend run's lra_eco: setup repaired by sizing alone, with slew and capacitance left as
# they are and the kept region kept out, for the one path that the ECO's route left short. It leaves out the
# long-net repairs of the closing rounds once tried after the mend rounds, whose routes crowded the channel
# mouths (record "Closing the production revision on its extracted wires").
ECO_SETUP_ENV := FLOW_SDC=$(ECO_MEND_SDC) MEND_ELECTRICAL=0 MEND_SETUP_SIZE=1 MEND_KEEP="2250 950 2800 1300"
$(eval $(call mend_stages,flow-eco-setup-revision,flow-eco-mend-fifth-revision,lra_eco_setup,eco/lra_eco_mend_fifth,eco/lra_eco_setup,\
	$(ECO_MEND_SDC),$(ECO_SETUP_ENV)))

# A keep round after the setup round sizes drivers of nets over the slew limit only where the stronger master
# fits the routed wires as they are, and routes nothing (flow/keep.tcl)
.PHONY: flow-eco-keep-revision-extract flow-eco-keep-revision
flow-eco-keep-revision-extract: flow-eco-setup-revision
	@$(STAGE) lra_eco_keep_extract flow/rc.tcl $(COMMON) $(KIT) $(RCX).max.calibre $(RCX).min.calibre $(ECO_OUT)/lra_eco_setup.odb -- \
		env RCX_MAX=$(RCX).max.calibre RCX_MIN=$(RCX).min.calibre RC_FROM=eco/lra_eco_setup RC_TO=eco/lra_eco_keep $(OPENROAD) flow/rc.tcl
flow-eco-keep-revision: flow-eco-keep-revision-extract
	@$(STAGE) lra_eco_keep flow/keep.tcl flow/sizing.tcl flow/abutment.tcl flow/frozen.tcl flow/clocked.tcl $(COMMON) $(KIT) $(TIMING) \
		$(ECO_MEND_SDC) $(ECO_OUT)/lra_eco_setup.odb $(ECO_OUT)/lra_eco_keep_slow.spef $(ECO_OUT)/lra_eco_keep_fast.spef -- \
		env FLOW_SDC=$(ECO_MEND_SDC) KEEP_FROM=eco/lra_eco_setup KEEP_RC=eco/lra_eco_keep KEEP_TO=eco/lra_eco_keep \
		$(OPENROAD) flow/keep.tcl

# Fill the production revision's route. ECO_FINAL_FROM names the round whose database it takes: the keep round
# by default, which sized 11 drivers on their wires and routed nothing (462 slew pins at ss to 393 by sign-off);
# setup takes the setup round, whose route of 4 nets left no marker of the router check; mend_again leaves both
# out. The closing rounds close1 to close11 and the sizing round size1 left markers of the router check and are
# no longer built. The records hold them ("Closing the production revision on its extracted wires" and "Meeting
# the production revision's setup by sizing").
ECO_FINAL_FROM ?= keep
flow-eco-revision: flow-eco-$(subst _,-,$(ECO_FINAL_FROM))-revision
	@$(STAGE) lra_eco flow/final.tcl $(COMMON) $(KIT) $(ECO_OUT)/lra_eco_$(ECO_FINAL_FROM).odb -- \
		env FINAL_FROM=eco/lra_eco_$(ECO_FINAL_FROM) FINAL_TO=eco/lra_eco $(OPENROAD) flow/final.tcl

flow-eco-gds: flow-eco-revision
	@$(STAGE) lra_eco_gds flow/gds.py $(LAYOUT_TECH) $(FLOW_OUT)/eco/lra_eco.def $(CELL_GDS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) -- \
		$(PYTHON_EXE) flow/gds.py $(LAYOUT_TECH) "" $(FLOW_OUT)/eco/lra_eco.def $(FLOW_OUT)/eco/lra_eco.gds $(CELL_GDS)

# Hand-off revisions: lra from the final stage, lra_eco from the production ECO's database
REVISIONS := lra lra_eco
REV_DB_lra := $(FLOW_OUT)/final
REV_DB_lra_eco := $(FLOW_OUT)/eco/lra_eco
REV_LEF_lra := $(FLOW_OUT)/final.lef
REV_LEF_lra_eco := $(FLOW_OUT)/views/lra_eco.lef
REV_SDC_lra := constraints/lra_func.sdc constraints/lra_shift.sdc
REV_SDC_lra_eco := constraints/lra_eco_func.sdc constraints/lra_eco_shift.sdc

# Files that each revision's SDC sources, read by the stages that time it
REV_SOURCED_lra := constraints/lra_clock.tcl constraints/lra_ports.tcl
REV_SOURCED_lra_eco := $(REV_SDC_lra) $(REV_SOURCED_lra)
rev_constraints = $(REV_SOURCED_$(1))

# Files handed off beside the views: the ECO script with the flow scripts that its route and rounds run
REV_FILES_lra :=
REV_FILES_lra_eco := eco/lra_eco.tcl flow/frozen.tcl flow/reroute.tcl flow/abutment.tcl flow/held_route.py \
	flow/held_merge.tcl flow/supplies.tcl flow/rc.tcl flow/mend.tcl flow/sizing.tcl flow/keep.tcl

# Rules that write each revision's database, DEF, netlist and GDS. Set one empty on the command line to hand
# off the files as they stand, without rebuilding the stages ahead of them.
REV_AFTER_lra ?= flow-routed
REV_AFTER_lra_eco ?= flow-eco-gds

# Timing views and parasitics of each corner, each in a session of its own
VIEW_CORNERS := ss tt ff
VIEW_LIB_ss := $(LIB_SS)
VIEW_LIB_tt := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_LIB_ff := $(LIB_FF)
VIEW_RC_ss := max
VIEW_RC_tt := nom
VIEW_RC_ff := min
VIEW_INPUTS := flow/settings.tcl $(TECH_LEF) $(CELL_LEF) $(KIT) /opt/signoff/sdc.tcl
view_stage = $(STAGE) views_$(1)_$(2) flow/views.tcl $(VIEW_INPUTS) $(REV_DB_$(1)).odb $(REV_SDC_$(1)) $(call rev_constraints,$(1)) \
	$(VIEW_LIB_$(2)) $(RCX).$(VIEW_RC_$(2)).calibre -- env VIEW_REVISION=$(1) VIEW_DB=$(REV_DB_$(1)).odb \
	VIEW_SDC=$(firstword $(REV_SDC_$(1))) VIEW_CORNER=$(2) VIEW_LIB=$(VIEW_LIB_$(2)) VIEW_RCX=$(RCX).$(VIEW_RC_$(2)).calibre \
	$(OPENROAD) flow/views.tcl

.PHONY: $(addprefix flow-views-,$(VIEW_CORNERS)) $(addprefix flow-views-eco-,$(VIEW_CORNERS)) flow-views-eco flow-abstract-eco
$(addprefix flow-views-,$(VIEW_CORNERS)): flow-views-%: $(REV_AFTER_lra)
	@$(call view_stage,lra,$*)

$(addprefix flow-views-eco-,$(VIEW_CORNERS)): flow-views-eco-%: $(REV_AFTER_lra_eco)
	@$(call view_stage,lra_eco,$*)

flow-views: $(addprefix flow-views-,$(VIEW_CORNERS))
flow-views-eco: $(addprefix flow-views-eco-,$(VIEW_CORNERS))

# Write lra_eco's abstract from its own database, as the final stage does for lra
flow-abstract-eco: $(REV_AFTER_lra_eco)
	@$(STAGE) abstract_lra_eco flow/abstract.tcl $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(REV_DB_lra_eco).odb -- \
		env ABSTRACT_DB=$(REV_DB_lra_eco).odb ABSTRACT_LEF=$(REV_LEF_lra_eco) $(OPENROAD) flow/abstract.tcl

# Time each mode at each corner on the extracted parasitics
TIMING_RUNS := func_ss func_tt func_ff shift_ss shift_ff
.PHONY: flow-timing $(addprefix flow-timing-,$(TIMING_RUNS))
$(addprefix flow-timing-,$(TIMING_RUNS)): flow-timing-%: flow-views
	@$(STAGE) timing_$* flow/mode_timing.tcl $(VIEW_INPUTS) $(REV_SDC_lra) $(call rev_constraints,lra) $(REV_DB_lra).odb \
		$(FLOW_OUT)/views/lra_$(lastword $(subst _, ,$*)).spef -- \
		env VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) \
		VIEW_LIB=$(VIEW_LIB_$(lastword $(subst _, ,$*))) $(OPENROAD) flow/mode_timing.tcl
flow-timing: $(addprefix flow-timing-,$(TIMING_RUNS))

# Resolve each handed-off SDC on the revision's netlist and every corner's parasitics into plain SDC, which
# sources nothing, so that the parent reads it as it is. The port budgets keep the reference register that
# the SDC picks on the built tree.
RESOLVED := $(FLOW_OUT)/sdc
resolve_sdc = $(STAGE) sdc_$(basename $(notdir $(2))) flow/resolve_sdc.tcl $(VIEW_INPUTS) $(REV_DB_$(1)).v $(2) $(call rev_constraints,$(1)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_LIB_$(corner)) $(FLOW_OUT)/views/$(1)_$(corner).spef) -- \
	env RESOLVE_SDC=$(2) RESOLVE_OUT=$(RESOLVED)/$(notdir $(2)) RESOLVE_NETLIST=$(REV_DB_$(1)).v RESOLVE_CORNERS="$(VIEW_CORNERS)" \
	$(foreach corner,$(VIEW_CORNERS),RESOLVE_LIB_$(corner)=$(VIEW_LIB_$(corner)) RESOLVE_SPEF_$(corner)=$(FLOW_OUT)/views/$(1)_$(corner).spef) \
	$(OPENROAD) flow/resolve_sdc.tcl
resolve_sdcs = $(foreach sdc,$(REV_SDC_$(1)),$(call resolve_sdc,$(1),$(sdc)) && ) true

# Collect one revision's hand-off views in a folder of its own: GDS, LEF abstract, netlist, Liberty and SPEF
# of each corner, and the resolved SDC of each mode, which must source nothing and name no variable or
# installed path. The folder is emptied first, so that no file of an earlier build is handed off.
HANDOFF := $(FLOW_OUT)/handoff
handoff_views = $(addprefix $(REV_DB_$(1)).,gds v) $(REV_LEF_$(1)) \
	$(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/views/$(1)_$(corner).lib $(FLOW_OUT)/views/$(1)_$(corner).spef)
rev_resolved = $(addprefix $(RESOLVED)/,$(notdir $(REV_SDC_$(1))))
handoff = for file in $(call handoff_views,$(1)) $(call rev_resolved,$(1)) $(REV_FILES_$(1)); do \
		[ -f $$file ] || { echo "flow: hand-off of $(1) needs $$file, which is missing" >&2; exit 1; }; \
	done; \
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) && \
	cp $(REV_DB_$(1)).gds $(HANDOFF)/$(1)/$(1).gds && \
	cp $(REV_DB_$(1)).v $(HANDOFF)/$(1)/$(1).v && \
	cp $(REV_LEF_$(1)) $(HANDOFF)/$(1)/$(1).lef && \
	cp $(filter %.lib %.spef,$(call handoff_views,$(1))) $(call rev_resolved,$(1)) $(REV_FILES_$(1)) $(HANDOFF)/$(1)/ && \
	sh flow/check_sdc.sh $(HANDOFF)/$(1)/*.sdc && \
	ls $(HANDOFF)/$(1) | sed 's|^|flow: hand-off $(1)/|'

# Read the latest clock arrival of each edge at ss and its clock path, on the final database with the views'
# parasitics by default, or on another with CLOCK_EDGES_DB, e.g. CLOCK_EDGES_DB=$(FLOW_OUT)/cts.odb
# CLOCK_EDGES_SPEF= for the placement estimate
CLOCK_EDGES_DB ?= $(FLOW_OUT)/final.odb
CLOCK_EDGES_SPEF ?= $(FLOW_OUT)/views/lra
.PHONY: flow-clock-edges
flow-clock-edges:
	@mkdir -p $(FLOW_OUT)/reports
	@env READING_DB=$(CLOCK_EDGES_DB) $(if $(CLOCK_EDGES_SPEF),READING_SPEF_SLOW=$(CLOCK_EDGES_SPEF)_ss.spef \
		READING_SPEF_FAST=$(CLOCK_EDGES_SPEF)_ff.spef) $(OPENROAD) scripts/reading/clock_edges.tcl \
		> $(FLOW_OUT)/reports/clock_edges.log 2>&1; status=$$?; \
		grep -E '^(clock_edges|READING|  )' $(FLOW_OUT)/reports/clock_edges.log; exit $$status

# Read the slew of long signal nets at ss by the placement estimate against the extracted route, on main's final
# database by default; SLEW_ESTIMATE_SCALE scales the estimate's signal wire (record "Slew by estimate and by
# extraction")
SLEW_ESTIMATE_DB ?= $(FLOW_OUT)/final.odb
SLEW_ESTIMATE_SPEF ?= $(FLOW_OUT)/views/lra_ss.spef
SLEW_ESTIMATE_SCALE ?= 1.0
.PHONY: flow-slew-estimate
flow-slew-estimate:
	@mkdir -p $(FLOW_OUT)/reports
	@env READING_DB=$(SLEW_ESTIMATE_DB) READING_SPEF_SLOW=$(SLEW_ESTIMATE_SPEF) READING_SCALE=$(SLEW_ESTIMATE_SCALE) \
		$(OPENROAD) scripts/reading/slew_estimate.tcl > $(FLOW_OUT)/reports/slew_estimate.log 2>&1; status=$$?; \
		grep -E '^(slew_estimate|READING)' $(FLOW_OUT)/reports/slew_estimate.log; exit $$status

# Hold a revision's handed-off abstract to its GDS and DEF, e.g. make check-abstract REVISION=lra_eco
REVISION ?= lra
abstract_check = $(PYTHON_EXE) scripts/check_abstract.py --revision $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
	--gds $(HANDOFF)/$(1)/$(1).gds --def $(REV_DB_$(1)).def
known_revision = $(if $(filter $(REVISION),$(REVISIONS)),,echo "flow: REVISION must be one of $(REVISIONS)" >&2; exit 1;)

.PHONY: flow-handoff-eco check-abstract check-abstract-selftest
flow-handoff: $(REV_AFTER_lra) flow-views flow-timing
	@$(call resolve_sdcs,lra)
	@$(call handoff,lra)
	@$(call abstract_check,lra)

flow-handoff-eco: $(REV_AFTER_lra_eco) flow-views-eco flow-abstract-eco
	@$(call resolve_sdcs,lra_eco)
	@$(call handoff,lra_eco)
	@$(call abstract_check,lra_eco)

check-abstract:
	@$(known_revision) $(call abstract_check,$(REVISION))

check-abstract-selftest:
	@$(known_revision) $(call abstract_check,$(REVISION)) --selftest $(FLOW_BUILD)/selftest/abstract_$(REVISION)

# Show the hand-off SDC check failing on the constraints as the stages read them and on each fault alone
.PHONY: check-sdc-selftest
check-sdc-selftest:
	@sh flow/check_sdc_selftest.sh $(FLOW_BUILD)/selftest/sdc $(REV_SDC_lra) $(REV_SDC_lra_eco)

# Show the stage stamp skipping a new SPEF date and running on a real change or stopping on a missing input
.PHONY: flow-stage-selftest
flow-stage-selftest:
	@sh flow/stage_selftest.sh $(STAGE) $(FLOW_BUILD)/selftest/stage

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

# Rebuild both revisions to GDS and their views, sign both off whole, then run the project's own checks on both
SIGNOFF_OUT ?= build/signoff
SIGNOFF_ARGS ?=
OWN_ARGS := OWN_FLOW=$(FLOW_OUT) OWN_ODB=$(FLOW_OUT)/final.odb OWN_NETLIST=$(FLOW_OUT)/final.v \
	OWN_SPEF_SS=$(FLOW_OUT)/views/lra_ss.spef OWN_SPEF_FF=$(FLOW_OUT)/views/lra_ff.spef \
	OWN_SCAN_CHAINS=$(FLOW_OUT)/scan_chains.txt OWN_SYNTH_NETLIST=$(FLOW_OUT)/synth.v OWN_FLOORPLAN_DB=$(FLOW_OUT)/taps.odb OWN_PLACED_DB=$(FLOW_OUT)/chains.odb
OWN_ECO_ARGS := $(OWN_ARGS) OWN_ODB=$(FLOW_OUT)/eco/lra_eco.odb OWN_NETLIST=$(FLOW_OUT)/eco/lra_eco.v \
	OWN_SPEF_SS=$(FLOW_OUT)/views/lra_eco_ss.spef OWN_SPEF_FF=$(FLOW_OUT)/views/lra_eco_ff.spef
.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory flow-handoff flow-handoff-eco
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: both revisions' sign-off and own checks run side by side, logs in $(SIGNOFF_OUT)"
	@signoff run signoff/lra.toml -D flow=$(FLOW_BUILD) -j 6 --out $(SIGNOFF_OUT)/lra $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/lra.log 2>&1 & lra=$$!; \
	signoff run signoff/lra_eco.toml -D flow=$(FLOW_BUILD) -j 6 --out $(SIGNOFF_OUT)/lra_eco $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/lra_eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory -f scripts/own.mk own-checks $(OWN_ARGS) OWN_BUILD=build/own/lra > $(SIGNOFF_OUT)/own_lra.log 2>&1 & own=$$!; \
	{ $(MAKE) --no-print-directory -f scripts/own.mk own-checks $(OWN_ECO_ARGS) OWN_BUILD=build/own/lra_eco && \
	  for check in own-eco-count own-eco-frozen; do \
		$(MAKE) --no-print-directory -f scripts/own_eco.mk $$check $$check-selftest OWN_FLOW=$(FLOW_OUT) OWN_BUILD=build/own/lra_eco || exit 1; \
	  done; } > $(SIGNOFF_OUT)/own_lra_eco.log 2>&1 & own_eco=$$!; \
	status=0; \
	for job in "$$lra lra.log" "$$eco lra_eco.log" "$$own own_lra.log" "$$own_eco own_lra_eco.log"; do \
		set -- $$job; wait $$1 || status=1; cat $(SIGNOFF_OUT)/$$2; \
	done; \
	exit $$status
