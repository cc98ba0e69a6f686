# Dracaena-ACQ build and checks
SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/dracaena_acq.toml
BUILD := build
THREADS ?= 8

.PHONY: all test bench early check-floorplan check-cells cases signoff clean

all: place

# flow stages: synth, floorplan, pdn, place and later stages
include flow/flow.mk

# reference model cases
cases:
	python3 model/make_cases.py

# function checks on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/place.odb --out $(BUILD)/signoff/early

# the test command that CI runs
test: bench place early check-floorplan check-cells

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
