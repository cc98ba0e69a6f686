# Dracaena-ACQ build and checks
SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/dracaena_acq.toml
BUILD := build
THREADS ?= 8

.PHONY: all test bench early xcheck xcheck-bad cases clean handoff signoff own-checks scan-shift-final clock-insertion-final xcheck-final

all: place

# flow stages: synth, floorplan, pdn, place and later stages
include flow/flow.mk

# reference model cases
cases:
	python3 model/make_cases.py

# function checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# constraints and taps on the stitched database, where the scan ports meet their chains
early: scan
	signoff run $(CONFIG) --early $(FLOW_DIR)/scan.odb --out $(BUILD)/signoff/early

# four-state check of the synthesized netlist, and its bad input
xcheck: $(FLOW_DIR)/synth.v xcheck-bad
	bash scripts/xcheck.sh $< $(BUILD)/xcheck

xcheck-bad: $(FLOW_DIR)/synth.v
	@if bash scripts/xcheck.sh $< $(BUILD)/xcheck_bad +no_reset > /dev/null; then \
		echo "xcheck passed a design that was never reset"; exit 1; fi

# The whole level from a clean checkout to GDS, the sign-off command on all of it, and
# the project's own checks. A failure of either part fails the target after both ran.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run $(CONFIG) -D flow=$(FLOW_DIR) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: scan-shift-final clock-insertion-final xcheck-final check-floorplan clock-insertion-bad scan-shift-bad xcheck-bad cell-list-bad

scan-shift-final: $(FLOW_DIR)/final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt $(BUILD)/scan_shift_final

# insertion delay and skew at ss on the routed layout, with the parasitics that the
# sign-off run extracted
clock-insertion-final: $(FLOW_DIR)/final.odb
	CHECK_ODB=$< CHECK_SPEF=$(wildcard $(BUILD)/signoff/full/parasitics/ss_100C_1v60*.spef) \
		$(FLOW_ENV) $(OPENROAD) scripts/clock_insertion.tcl | tee $(BUILD)/clock_insertion_final.log

xcheck-final: $(FLOW_DIR)/final.odb
	bash scripts/xcheck.sh $(FLOW_DIR)/final.v $(BUILD)/xcheck_final

# hand-off views for chip integration: GDS, abstract LEF, Liberty at ss and ff, netlist,
# SPEF and SDC, in build/flow/handoff
handoff: $(FLOW_DIR)/final.gds
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		HANDOFF_CORNER=$$corner $(FLOW_ENV) $(OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/handoff_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/handoff_$$corner.log; exit 1; }; \
		for view in spef lib; do \
			test -s $(FLOW_DIR)/handoff/dracaena_acq_$$corner.$$view || { echo "handoff: no $$view view at $$corner"; exit 1; }; \
		done; \
	done
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/handoff/

# the test command that CI runs
test: bench place early check-floorplan check-cells xcheck

clean:
	rm -rf $(FLOW_DIR) $(BUILD)/signoff
