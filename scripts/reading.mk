# Long-net and route-usage reading of a routed build

PDK_ROOT ?= /opt/pdk
READING_FLOW ?= build/flow/lra
READING_SLEW ?=
READING_OUT ?= build/reading
READING_DB ?= $(READING_FLOW)/groute.odb
READING_LIMIT ?= 1.0
READING_THREADS ?= 2
READING_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
READING_SRAM_LIB ?= $(dir $(abspath $(READING_FLOW)))kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
READING_TIMEOUT ?= 1800

READING_WORK = $(READING_OUT)/work
READING_PYTHON := timeout -k 30 $(READING_TIMEOUT) openroad -python
READING_OPENROAD := timeout -k 30 $(READING_TIMEOUT) openroad -no_init -threads 1 -exit
READING_INPUTS = $(READING_SLEW) $(READING_CELL_LIB) $(READING_SRAM_LIB) \
	$(addprefix $(READING_FLOW)/,placed.odb groute.odb droute.odb final.odb eco/lra_eco.odb views/lra_eco_ss.spef)

# Run one step into its own log, show what it wrote, and stop on a failure. Arguments: step, command.
define reading_step
echo "reading: $(1), log in $(READING_WORK)/$(1).log"; \
$(2) > $(READING_WORK)/$(1).log 2>&1 </dev/null || { code=$$?; \
	grep -h '^READING FAIL' $(READING_WORK)/$(1).log || tail -5 $(READING_WORK)/$(1).log; \
	[ $$code -eq 124 ] && echo "reading: time-out after $(READING_TIMEOUT) s"; \
	echo "READING FAIL: $(1) stopped with exit code $$code"; exit 1; }; \
grep -h -E '^[a-z_ ]+: (wrote|[0-9]+ pins|[0-9]+ nets$$)' $(READING_WORK)/$(1).log
endef

.PHONY: reading reading-usage

# Write the slew-miss and route-usage report of a routed build
reading:
	@[ -n "$(READING_SLEW)" ] || { echo "READING FAIL: set READING_SLEW to the sign-off max_slew.rpt of lra_eco at ss"; exit 1; }
	@for file in $(READING_INPUTS); do \
		[ -f $$file ] || { echo "READING FAIL: missing input $$file"; exit 1; }; \
	done
	@mkdir -p $(READING_WORK)
	@$(call reading_step,nets,$(READING_PYTHON) scripts/reading/nets.py --flow $(READING_FLOW) \
		--slew-report $(READING_SLEW) --out $(READING_WORK) --limit $(READING_LIMIT))
	@$(call reading_step,slews,env READING_FLOW=$(READING_FLOW) READING_WORK=$(READING_WORK) \
		READING_CELL_LIB=$(READING_CELL_LIB) READING_SRAM_LIB=$(READING_SRAM_LIB) $(READING_OPENROAD) scripts/reading/slews.tcl)
	@$(call reading_step,distances,$(READING_PYTHON) scripts/reading/distances.py --flow $(READING_FLOW) --out $(READING_WORK))
	@for mode in full reduction; do \
		$(call reading_step,route_$$mode,$(READING_PYTHON) scripts/reading/route_usage.py --groute $(READING_FLOW)/groute.odb \
			--settings flow/settings.tcl --mode $$mode --out $(READING_WORK) --threads $(READING_THREADS)); \
	done
	@$(call reading_step,usage_report,$(READING_PYTHON) scripts/reading/usage_report.py --groute $(READING_FLOW)/groute.odb \
		--work $(READING_WORK) --out $(READING_OUT))
	@$(call reading_step,report,python3 scripts/reading/report.py --work $(READING_WORK) --out $(READING_OUT))
	@echo "reading: report in $(READING_OUT)/cause.md"

# Print the usage that the groute stage stored, by area and layer
reading-usage:
	@[ -f "$(READING_DB)" ] || { echo "READING FAIL: missing input $(READING_DB)"; exit 1; }
	@mkdir -p $(READING_WORK)
	@$(READING_PYTHON) scripts/reading/stored_usage.py --groute $(READING_DB) > $(READING_WORK)/stored_usage.log 2>&1 </dev/null; \
		code=$$?; grep -E '^stored_usage:|^READING FAIL' $(READING_WORK)/stored_usage.log; \
		grep -q '^READING FAIL' $(READING_WORK)/stored_usage.log || [ $$code -eq 0 ] || tail -5 $(READING_WORK)/stored_usage.log; \
		exit $$code
