# Dracaena-ACQ build and checks
SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/dracaena_acq.toml
BUILD := build
THREADS ?= 8

.PHONY: all test ci-mutants ci-bench ci-coverage ci-pdn ci-checks bench early xcheck xcheck-bad cases clean handoff handoff-check-bad handoff-readback clock-latency pin-table signoff own-checks scan-shift-final clock-insertion-final xcheck-final reset-data reset-data-bad

all: place

# flow stages: synth, floorplan, pdn, place and later stages
include flow/flow.mk
include eco/eco.mk

# reference model cases
cases:
	python3 model/make_cases.py

# function checks on the ECO's sources
bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# constraints and taps on the stitched database, where the scan ports meet their chains
early: scan
	signoff run $(CONFIG) --early $(FLOW_DIR)/scan.odb -D flow=$(FLOW_DIR) -j $(THREADS) --out $(BUILD)/signoff/early

# four-state check of the synthesized netlist, and its bad input
xcheck: $(FLOW_DIR)/synth.v xcheck-bad
	bash scripts/xcheck.sh $< $(BUILD)/xcheck

xcheck-bad: $(FLOW_DIR)/synth.v
	@if bash scripts/xcheck.sh $< $(BUILD)/xcheck_bad +no_reset > /dev/null; then \
		echo "xcheck passed a design that was never reset"; exit 1; fi

# Reset-state signals (a reset synchronizer's output, a ready flag) taken as data in their
# own clock domain only through a synchronizer, checked on the RTL, and its bad input.
RESET_DATA_LIBERTY = --liberty $(CELL_LIBERTY) $(foreach liberty,$(SRAM_LIBERTY),--liberty $(liberty))

reset-data: $(SRAM_LIBERTY) reset-data-bad
	$(PYTHON) scripts/reset_data_check.py $(RESET_DATA_LIBERTY) --out $(BUILD)/reset_data

reset-data-bad: $(SRAM_LIBERTY)
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/reset_data_check.py $(RESET_DATA_LIBERTY) --files rtl/reset_sync.sv tests/reset_data/bad.sv \
		--top reset_data_bad --out $(BUILD)/reset_data_bad > $(BUILD)/reset_data_bad.log; then \
		cat $(BUILD)/reset_data_bad.log; echo "reset_data_check passed its bad input"; exit 1; fi
	@for fault in "FAULT	u_ready_sync.stage2	acknowledge" "FAULT	ready_flag	issued"; do \
		grep -qF "$$fault" $(BUILD)/reset_data_bad.log || { cat $(BUILD)/reset_data_bad.log; echo "reset_data_check missed: $$fault"; exit 1; }; \
	done
	@tail -1 $(BUILD)/reset_data_bad.log

# The whole level from a clean checkout to GDS, the sign-off command on all of it, and
# the project's own checks. A failure of either part fails the target after both ran.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run $(CONFIG) -D flow=$(FLOW_DIR) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: scan-shift-final clock-insertion-final xcheck-final check-floorplan clock-insertion-bad scan-shift-bad xcheck-bad cell-list-bad reset-data reset-data-bad

scan-shift-final: $(FLOW_DIR)/final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt $(BUILD)/scan_shift_final

# insertion delay and skew at ss on the routed layout, with the parasitics that the
# sign-off run extracted
clock-insertion-final: $(FLOW_DIR)/final.odb
	CHECK_ODB=$< CHECK_SPEF=$(wildcard $(BUILD)/signoff/full/parasitics/ss_100C_1v60*.spef) \
		$(FLOW_ENV) $(OPENROAD) scripts/clock_insertion.tcl | tee $(BUILD)/clock_insertion_final.log

xcheck-final: $(FLOW_DIR)/final.odb
	bash scripts/xcheck.sh $(FLOW_DIR)/final.v $(BUILD)/xcheck_final

# Hand-off views for chip integration, from the final layout into FLOW_DIR/handoff: GDS,
# abstract LEF, netlists, the scan chain list, and at each corner a Liberty model, SPEF and
# the SDC of both modes.
# The folder is emptied first, so a failed step leaves no stale view behind.
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift

handoff: $(FLOW_DIR)/final.gds handoff-check-bad
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff: views at $$corner"; \
		HANDOFF_CORNER=$$corner $(FLOW_ENV) $(OPENROAD) flow/handoff.tcl > $(FLOW_DIR)/handoff_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/handoff_$$corner.log; exit 1; }; \
		for mode in $(HANDOFF_MODES); do \
			HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(FLOW_ENV) $(OPENROAD) flow/handoff_sdc.tcl > $(FLOW_DIR)/handoff_sdc_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(FLOW_DIR)/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/final_pg.v $(FLOW_DIR)/scan_chains.txt $(HANDOFF_DIR)/
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)

# The view check must fail on a folder with a LEF that lacks a supply pin, an SDC that
# sources a project file and an empty SPEF.
HANDOFF_BAD = $(BUILD)/handoff_bad
handoff-check-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for name in final.gds final.v final_pg.v scan_chains.txt; do echo "$$name" > $(HANDOFF_BAD)/$$name; done
	@echo "module dracaena_acq(core_clk);" > $(HANDOFF_BAD)/final.v
	@cp tests/handoff/bad.lef $(HANDOFF_BAD)/dracaena_acq.lef
	@for corner in $(HANDOFF_CORNERS); do \
		: > $(HANDOFF_BAD)/dracaena_acq_$$corner.spef; \
		echo 'library ("dracaena_acq_'$$corner'") { cell ("dracaena_acq") { } }' > $(HANDOFF_BAD)/dracaena_acq_$$corner.lib; \
		for mode in $(HANDOFF_MODES); do \
			{ echo "# Generated by hand as a bad case"; echo "source constraints/dracaena_acq.sdc"; } > $(HANDOFF_BAD)/dracaena_acq_$${mode}_$$corner.sdc; \
		done; \
	done
	@if $(PYTHON) scripts/check_handoff.py $(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log; then \
		cat $(HANDOFF_BAD)/check.log; echo "check_handoff passed a bad hand-off folder"; exit 1; fi
	@for fault in "no supply pin vccd1" "names source" "dracaena_acq_tt_025C_1v80.spef: missing or empty"; do \
		grep -q "$$fault" $(HANDOFF_BAD)/check.log || { cat $(HANDOFF_BAD)/check.log; echo "check_handoff missed: $$fault"; exit 1; }; \
	done
	@tail -1 $(HANDOFF_BAD)/check.log

# The views read back in fresh sessions: the Liberty model under a wrapper and the flat
# netlist with its SPEF, each with the hand-off SDC of func, at ss and ff.
HANDOFF_READBACK_CORNERS = ss_100C_1v60 ff_n40C_1v95
handoff-readback:
	@set -o pipefail; for corner in $(HANDOFF_READBACK_CORNERS); do \
		for view in model flat; do \
			READBACK_DIR=$(HANDOFF_DIR) READBACK_CORNER=$$corner READBACK_VIEW=$$view $(FLOW_ENV) \
				$(OPENROAD) scripts/handoff_readback.tcl > $(FLOW_DIR)/readback_$${view}_$$corner.log 2>&1 \
				&& grep -q "^READBACK DONE" $(FLOW_DIR)/readback_$${view}_$$corner.log \
				|| { tail -20 $(FLOW_DIR)/readback_$${view}_$$corner.log; exit 1; }; \
			grep "^readback:" $(FLOW_DIR)/readback_$${view}_$$corner.log; \
		done; \
	done | tee $(FLOW_DIR)/readback.txt

# Figures of the integration notes. The insertion delays take the sign-off run's
# parasitics, and the pin table is written into the notes' folder.
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/full/parasitics
PIN_SOURCE ?= $(FLOW_DIR)/final.odb
clock-latency: $(FLOW_DIR)/final.odb
	@set -o pipefail; for corner in $(HANDOFF_CORNERS); do \
		LATENCY_ODB=$< LATENCY_CORNER=$$corner LATENCY_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef $(FLOW_ENV) \
			$(OPENROAD) scripts/clock_latency.tcl > $(FLOW_DIR)/clock_latency_$$corner.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/clock_latency_$$corner.log; exit 1; }; \
		grep "^clock_latency:" $(FLOW_DIR)/clock_latency_$$corner.log; \
	done | tee $(FLOW_DIR)/clock_latency.txt

pin-table: $(FLOW_DIR)/final.odb
	PIN_ODB=$< PIN_TABLE=doc/integration_pins.rst PIN_SOURCE="$(PIN_SOURCE)" $(FLOW_ENV) $(OPENROAD) scripts/pin_table.tcl

# CI
# The sign-off command runs its checks one after another, and the bench, coverage and
# mutant checks each build the testbench afresh, nearly all of it one large C++ file on
# one core. CI therefore gives each of them a lane of its own beside the flow, and uses
# fifteen cores in four lanes (make -j4):
# - the mutants, with twelve
# - the bench, with one
# - coverage, with one
# - synthesis, floorplan and power grid, then the CI placement (CI_FLOW=1) and scan
#   stitching, the cell-list, floorplan and early checks and the four-state check, each
#   with its bad cases, with one
# The three function lanes check the ECO's RTL and bench, the patched copies in build/eco1.
# More cores for the bench or coverage would only run their simulations side by side,
# because the build takes most of each lane.
# The flow runs in its own folder under build/ci, so that its databases never meet
# those of build/flow. flow/settings.tcl asks OpenROAD for eight threads, so
# OMP_THREAD_LIMIT holds its placer and repair to one. Its timer still starts eight
# threads, which load.tcl sets and CI can't change.
CI_DIR := $(BUILD)/ci
CI_MAKE = OMP_THREAD_LIMIT=1 $(MAKE) --no-print-directory BUILD=$(CI_DIR) THREADS=1

test: ci-mutants ci-bench ci-coverage ci-checks

ci-mutants: eco-sources
	signoff run $(ECO_CONFIG) --only mutants -j 12 --out $(CI_DIR)/signoff/mutants

ci-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 1 --out $(CI_DIR)/signoff/bench

ci-coverage: eco-sources
	signoff run $(ECO_CONFIG) --only coverage -j 1 --out $(CI_DIR)/signoff/coverage

ci-pdn:
	+$(CI_MAKE) FLOW_DIR=$(CI_DIR)/flow CI_FLOW=1 pdn

# The CI placement keeps the electrical repair, so that the floorplan check counts its
# buffers and upsizing in the utilization. The CI scan stage still leaves out its own
# repair, so the buffers on the stitched nets are not counted.
ci-checks: ci-pdn
	+$(CI_MAKE) FLOW_DIR=$(CI_DIR)/flow CI_FLOW=1 check-cells check-floorplan early xcheck reset-data

clean:
	rm -rf $(FLOW_DIR) $(BUILD)/signoff $(CI_DIR)
