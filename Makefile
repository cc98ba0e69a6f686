# Dracaena-ACQ build and checks
SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/dracaena_acq.toml
BUILD := build
THREADS ?= 8

.PHONY: all test bench early xcheck xcheck-bad cases clean

all: place

# flow stages: synth, floorplan, pdn, place and later stages
include flow/flow.mk

# reference model cases
cases:
	python3 model/make_cases.py

# function checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_DIR)/place.odb --out $(BUILD)/signoff/early

# four-state check of the synthesized netlist, and its bad input
xcheck: $(FLOW_DIR)/synth.v xcheck-bad
	bash scripts/xcheck.sh $< $(BUILD)/xcheck

xcheck-bad: $(FLOW_DIR)/synth.v
	@if bash scripts/xcheck.sh $< $(BUILD)/xcheck_bad +no_reset > /dev/null; then \
		echo "xcheck passed a design that was never reset"; exit 1; fi

# the test command that CI runs
test: bench place early check-floorplan check-cells xcheck

clean:
	rm -rf $(FLOW_DIR) $(BUILD)/signoff
