# Yosys and OpenROAD stages through global placement, included by the top Makefile.
# A stage is redone only when the content of its inputs changes: each one keeps a
# hash of its inputs in FLOW_DIR/STAGE.inputs, rewritten only when it differs.

FLOW_DIR ?= build/flow
KIT_DIR ?= build/kit
# empty W keeps the RTL default word width
W ?=
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

# RTL from design.json, else the package and then the rest of rtl/
FLOW_RTL ?= $(shell $(PYTHON) -c 'import glob, json, os; print(" ".join(json.load(open("design.json"))["files"]) if os.path.exists("design.json") else " ".join(["rtl/acq_pkg.sv"] + sorted(set(glob.glob("rtl/*.sv")) - {"rtl/acq_pkg.sv"})))')

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) W=$(W) TMPDIR=/tmp

SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBERTY = $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master)_TT_1p8V_25C.lib)
CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

FLOW_COMMON = flow/settings.tcl scripts/cell_list.py flow/flow.mk
FLOW_INPUTS_synth = flow/synth.tcl $(FLOW_COMMON) $(FLOW_RTL) $(FLOW_DIR)/dont_use.txt
FLOW_INPUTS_floorplan = flow/floorplan.tcl flow/load.tcl $(FLOW_COMMON) $(FLOW_DIR)/synth.v $(SRAM_LIBERTY)
FLOW_INPUTS_pdn = flow/pdn.tcl flow/load.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb
FLOW_INPUTS_place = flow/place.tcl flow/load.tcl $(FLOW_COMMON) constraints/dracaena_acq.sdc $(FLOW_DIR)/pdn.odb

.PHONY: synth floorplan pdn place check-floorplan check-floorplan-bad check-cells cell-list-bad clock-estimate flow-inputs
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb

# input hashes
$(FLOW_DIR)/%.inputs: flow-inputs
	@mkdir -p $(FLOW_DIR)
	@{ echo "W=$(W) RTL=$(FLOW_RTL)"; cat $(FLOW_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLOW_DIR)/synth.inputs: $(FLOW_DIR)/dont_use.txt
$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/synth.v $(SRAM_LIBERTY)
$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/pdn.odb

# run-time views
$(FLOW_DIR)/dont_use.txt: scripts/cell_list.py $(CELL_LIBERTY)
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) scripts/cell_list.py --liberty $(CELL_LIBERTY) derive $@

# The flow reads the SRAM views without their 0.04 ns slew limit on address and
# mask pins, which no cell meets, and the SDC limits those pins instead.
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(KIT_DIR)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Runs a stage's tool with its log, then the cell-list check on its checkpoint.
define flow_stage
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(FLOW_ENV) RTL_FILES="$(FLOW_RTL)" $(2) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/$(1).log; rm -f $@; exit 1; }; \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) scripts/cell_list.py check $(3) > $(FLOW_DIR)/$(1)_cell_list.log 2>&1 || { cat $(FLOW_DIR)/$(1)_cell_list.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_DIR)/$(1)_cell_list.log
endef

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call flow_stage,synth,$(YOSYS) -c flow/synth.tcl,$@)
	@grep -m1 -E "^ +[0-9]+ .* cells$$" $(FLOW_DIR)/synth_stat.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call flow_stage,floorplan,$(OPENROAD) flow/floorplan.tcl,$@)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call flow_stage,pdn,$(OPENROAD) flow/pdn.tcl,$@)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	$(call flow_stage,place,$(OPENROAD) flow/place.tcl,$@)
	@grep -E "^(wns|tns|worst slack)" $(FLOW_DIR)/place.log

# floorplan and scan targets on the placed design, and the check's own bad case
check-floorplan: $(FLOW_DIR)/place.odb check-floorplan-bad
	$(FLOW_ENV) CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed design with one bank turned.
check-floorplan-bad: $(FLOW_DIR)/place.odb
	$(FLOW_ENV) $(OPENROAD) tests/cases/floorplan_turned_macro.tcl
	@if $(FLOW_ENV) CHECK_ODB=$(FLOW_DIR)/turned_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
		cat $(FLOW_DIR)/check_floorplan_bad.log; echo "check_floorplan passed a turned bank"; exit 1; \
	else grep FAIL $(FLOW_DIR)/check_floorplan_bad.log; fi

# The stages check every checkpoint as they write it; this repeats the check on
# the placed database and shows it failing on its bad netlist.
check-cells: $(FLOW_DIR)/place.odb cell-list-bad
	$(PYTHON) scripts/cell_list.py check $<

cell-list-bad:
	@if $(PYTHON) scripts/cell_list.py check tests/cases/cell_list_bad.v; then \
		echo "cell_list passed a bad netlist"; exit 1; fi

# clock insertion delay along the planned trunk
clock-estimate: $(FLOW_DIR)/place.odb
	$(FLOW_ENV) $(OPENROAD) flow/clock_estimate.tcl | tee $(FLOW_DIR)/clock_estimate.log
