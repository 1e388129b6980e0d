# Link reassembler

SIGNOFF_CONFIG := signoff/lra.toml

.PHONY: help model-test signoff-function ci

help:
	@echo "make flow                      synthesis through detailed placement, with a picture"
	@echo "make flow-place                synthesis through global placement"
	@echo "make flow-redo FLOW_FROM=NAME  restart the flow from one stage"
	@echo "make flow-stage-selftest       show the stage stamps skipping and running as they must"
	@echo "make flow-ci                   the flow and its checks as CI runs them"
	@echo "make check-floorplan           hold the placed design to the floorplan targets"
	@echo "make check-floorplan-selftest  show each floorplan check failing on a bad input"
	@echo "make check-sdc-selftest        show the hand-off SDC check failing on unresolved constraints"
	@echo "make bench                     build the bench and run every run"
	@echo "make bench-eb-depth            every run with EB_DEPTH at 8 and at 24"
	@echo "make model                     model-check the slot ownership protocol (outside CI)"
	@echo "make model-test                unit tests of the reference model"
	@echo "make signoff-function          sign-off lock, design, bench, coverage and mutants"
	@echo "make flow-routed               the flow on to the routed, repaired and filled GDS"
	@echo "make flow-eco-gds              the production revision lra_eco from the final database"
	@echo "make flow-handoff-eco          each revision's hand-off views (flow-handoff for lra)"
	@echo "make signoff                   both revisions rebuilt, signed off and checked"
	@echo "make own-checks                the project's own checks on the final layout"
	@echo "make own-eco-count             the ECO revision's change count against the base"
	@echo "make reading READING_SLEW=RPT  the slew-miss and route-usage report of a routed build"
	@echo "make reading-usage             the stored global-route usage of READING_DB by area"
	@echo "make ci                        the checks of every landing"

include flow/flow.mk
include tb/bench.mk
include model/protocol/model.mk
include scripts/own.mk
include scripts/own_eco.mk
include scripts/reading.mk

# Unit tests of the reference model
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# Sign-off of the sources alone
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# Checks of every landing, in order, with a count of passed and failed steps
CI_STEPS := model-test bench-cases-check signoff-function flow-stage-selftest check-sdc-selftest flow-ci
ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci_steps.sh
