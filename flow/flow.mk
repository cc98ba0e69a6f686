# Yosys and OpenROAD stages from synthesis to the final layout, included by the top Makefile.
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

# CI_FLOW=1 gives the quick placement that CI checks the floorplan, scan and constraints on.
CI_FLOW ?=
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) W=$(W) CI_FLOW=$(CI_FLOW) TMPDIR=/tmp

SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBERTY = $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master)_TT_1p8V_25C.lib)
SRAM_LEF = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(master).lef)
SRAM_GDS = $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The make file itself is left out of the hashes, so that new targets here rebuild nothing.
FLOW_COMMON = flow/settings.tcl scripts/cell_list.py
FLOW_INPUTS_synth = flow/synth.tcl $(FLOW_COMMON) $(FLOW_RTL) $(FLOW_DIR)/dont_use.txt
SRAM_KIT_LEF = $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master).lef)
FLOW_INPUTS_floorplan = flow/floorplan.tcl flow/load.tcl $(FLOW_COMMON) $(FLOW_DIR)/synth.v $(SRAM_LIBERTY) $(SRAM_KIT_LEF)
FLOW_INPUTS_pdn = flow/pdn.tcl flow/load.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb
FLOW_INPUTS_place = flow/place.tcl flow/load.tcl $(FLOW_COMMON) constraints/dracaena_acq.sdc $(FLOW_DIR)/pdn.odb
FLOW_INPUTS_scan = flow/scan.tcl flow/load.tcl $(FLOW_COMMON) constraints/dracaena_acq.sdc $(FLOW_DIR)/place.odb
FLOW_INPUTS_cts = flow/cts.tcl flow/load.tcl $(FLOW_COMMON) constraints/dracaena_acq.sdc $(FLOW_DIR)/scan.odb
FLOW_INPUTS_repair = flow/repair.tcl flow/load.tcl $(FLOW_COMMON) constraints/dracaena_acq.sdc $(FLOW_DIR)/cts.odb
FLOW_INPUTS_groute = flow/groute.tcl flow/groute_setup.tcl flow/groute_last.tcl flow/route_check.tcl flow/load.tcl $(FLOW_COMMON) constraints/dracaena_acq.sdc $(FLOW_DIR)/repair.odb
FLOW_INPUTS_droute = flow/droute.tcl flow/route_check.tcl flow/load.tcl $(FLOW_COMMON) $(FLOW_DIR)/groute.odb
FLOW_INPUTS_eco = flow/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_report.tcl flow/load.tcl $(FLOW_COMMON) constraints/dracaena_acq.sdc $(FLOW_DIR)/droute.odb
FLOW_INPUTS_final = flow/final.tcl flow/load.tcl $(FLOW_COMMON) $(FLOW_DIR)/eco.odb

.PHONY: synth floorplan pdn place scan cts repair groute droute eco final gds check-floorplan check-floorplan-bad check-cells cell-list-bad clock-estimate flow-inputs scan-shift scan-shift-bad clock-insertion
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
scan: $(FLOW_DIR)/scan.odb
cts: $(FLOW_DIR)/cts.odb
repair: $(FLOW_DIR)/repair.odb
groute: $(FLOW_DIR)/groute.odb
droute: $(FLOW_DIR)/droute.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# input hashes
$(FLOW_DIR)/%.inputs: flow-inputs
	@mkdir -p $(FLOW_DIR)
	@{ echo "W=$(W)$(if $(CI_FLOW), CI_FLOW=$(CI_FLOW)) RTL=$(FLOW_RTL)"; cat $(FLOW_INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLOW_DIR)/synth.inputs: $(FLOW_DIR)/dont_use.txt
$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/synth.v $(SRAM_LIBERTY) $(SRAM_KIT_LEF)
$(FLOW_DIR)/pdn.inputs: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/scan.inputs: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/cts.inputs: $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/repair.inputs: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/groute.inputs: $(FLOW_DIR)/repair.odb
$(FLOW_DIR)/droute.inputs: $(FLOW_DIR)/groute.odb
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/droute.odb
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/eco.odb

# run-time views
$(FLOW_DIR)/dont_use.txt: scripts/cell_list.py $(CELL_LIBERTY)
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) scripts/cell_list.py --liberty $(CELL_LIBERTY) derive $@

# The flow reads the SRAM views without their 0.04 ns slew limit on address and
# mask pins, which no cell meets, and the SDC limits those pins instead.
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(KIT_DIR)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAM LEFs give no antenna data, so the router would leave their inputs
# unprotected. The run-time copies give each input a gate area, and the antenna
# repair then protects the nets into the macros.
$(KIT_DIR)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(KIT_DIR)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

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

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.inputs
	$(call flow_stage,scan,$(OPENROAD) flow/scan.tcl,$@)
	@grep -E "^scan: [0-9]+ flops|^(wns|tns)" $(FLOW_DIR)/scan.log

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	$(call flow_stage,cts,$(OPENROAD) flow/cts.tcl,$@)
	@grep -E "^cts: trunk" $(FLOW_DIR)/cts.log

$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.inputs
	$(call flow_stage,repair,$(OPENROAD) flow/repair.tcl,$@)
	@grep -A2 -E "^repair: (slow|fast) corner" $(FLOW_DIR)/repair.log

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.inputs
	$(call flow_stage,groute,$(OPENROAD) flow/groute.tcl,$@)
	@grep -E "Total overflow|^groute:|worst slack" $(FLOW_DIR)/groute.log | tail -8

$(FLOW_DIR)/droute.odb: $(FLOW_DIR)/droute.inputs
	$(call flow_stage,droute,$(OPENROAD) flow/droute.tcl,$@)
	@grep -E "Total number of violations|violations = " $(FLOW_DIR)/droute.log | tail -2

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	$(call flow_stage,eco,$(OPENROAD) flow/eco.tcl,$@)
	@grep -E "^eco: " $(FLOW_DIR)/eco.log

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	$(call flow_stage,final,$(OPENROAD) flow/final.tcl,$@)

# The layer file names its LEFs from the DEF's folder, so it is written for build/flow.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef) $(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef) $(SRAM_LEF) \
		--reference-dir $(abspath $(FLOW_DIR)) --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	klayout -zz -rd design_name=dracaena_acq -rd in_def=$(FLOW_DIR)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -i -E "error" $(FLOW_DIR)/gds.log && { rm -f $@; exit 1; } || true

# scan shift through every chain, and the check's own bad cases
scan-shift: $(FLOW_DIR)/scan.odb scan-shift-bad
	scripts/scan_shift.sh $(FLOW_DIR)/scan.v $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_shift

scan-shift-bad: $(FLOW_DIR)/scan.odb
	@for mode in swap move; do \
	  $(PYTHON) tests/cases/scan_chains_bad.py $$mode $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_chains_$$mode.txt || exit 1; \
	  if scripts/scan_shift.sh $(FLOW_DIR)/scan.v $(FLOW_DIR)/scan_chains_$$mode.txt $(FLOW_DIR)/scan_shift_$$mode > $(FLOW_DIR)/scan_shift_$$mode.log 2>&1; \
	  then echo "scan_shift passed a chain list with a $$mode"; exit 1; fi; \
	  grep -E "^SCAN FAIL: [0-9]+ output errors" $(FLOW_DIR)/scan_shift_$$mode.log || exit 1; done
	@$(PYTHON) tests/cases/scan_netlist_unchained.py $(FLOW_DIR)/scan.v $(FLOW_DIR)/scan_unchained.v
	@if scripts/scan_shift.sh $(FLOW_DIR)/scan_unchained.v $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_shift_unchained > $(FLOW_DIR)/scan_shift_unchained.log 2>&1; \
	then echo "scan_shift passed a flop on no chain"; exit 1; fi; \
	grep -E "^SCAN FAIL: chain list against netlist: 1 flops on no chain" $(FLOW_DIR)/scan_shift_unchained.log

# floorplan and scan targets on the placed and stitched design, and the check's own bad cases
check-floorplan: $(FLOW_DIR)/scan.odb check-floorplan-bad
	$(FLOW_ENV) CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed design with one bank turned.
check-floorplan-bad: $(FLOW_DIR)/scan.odb
	$(FLOW_ENV) $(OPENROAD) tests/cases/floorplan_turned_macro.tcl
	@if $(FLOW_ENV) CHECK_ODB=$(FLOW_DIR)/turned_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
		cat $(FLOW_DIR)/check_floorplan_bad.log; echo "check_floorplan passed a turned bank"; exit 1; \
	else grep FAIL $(FLOW_DIR)/check_floorplan_bad.log; fi
	$(FLOW_ENV) $(OPENROAD) tests/cases/scan_chain_broken.tcl
	@if $(FLOW_ENV) CHECK_ODB=$(FLOW_DIR)/broken_chain.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_chain_bad.log 2>&1; then \
		cat $(FLOW_DIR)/check_chain_bad.log; echo "check_floorplan passed a broken scan chain"; exit 1; \
	else grep FAIL $(FLOW_DIR)/check_chain_bad.log; fi
	$(FLOW_ENV) $(OPENROAD) tests/cases/scan_flop_unchained.tcl
	@if $(FLOW_ENV) CHECK_ODB=$(FLOW_DIR)/unchained_flop.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_unchained_bad.log 2>&1; then \
		cat $(FLOW_DIR)/check_unchained_bad.log; echo "check_floorplan passed a flop on no scan chain"; exit 1; \
	else grep FAIL $(FLOW_DIR)/check_unchained_bad.log; grep -q "FAIL scan_coverage" $(FLOW_DIR)/check_unchained_bad.log; fi

# The stages check every checkpoint as they write it; this repeats the check on
# the placed database and shows it failing on its bad netlist.
check-cells: $(FLOW_DIR)/place.odb cell-list-bad
	$(PYTHON) scripts/cell_list.py check $<

cell-list-bad:
	@if $(PYTHON) scripts/cell_list.py check tests/cases/cell_list_bad.v; then \
		echo "cell_list passed a bad netlist"; exit 1; fi

# Insertion delay and skew of the built tree at ss, and the check's own bad case: the
# tree builder's own tree over the whole clock, without the trunk, misses the limit.
clock-insertion: $(FLOW_DIR)/cts.odb clock-insertion-bad
	CHECK_ODB=$< $(FLOW_ENV) $(OPENROAD) scripts/clock_insertion.tcl | tee $(FLOW_DIR)/clock_insertion.log

clock-insertion-bad: $(FLOW_DIR)/scan.odb
	$(FLOW_ENV) $(OPENROAD) tests/cases/clock_tree_stock.tcl > $(FLOW_DIR)/clock_tree_stock.log 2>&1
	@if CHECK_ODB=$(FLOW_DIR)/clock_tree_stock.odb $(FLOW_ENV) $(OPENROAD) scripts/clock_insertion.tcl > $(FLOW_DIR)/clock_insertion_bad.log 2>&1; then \
		cat $(FLOW_DIR)/clock_insertion_bad.log; echo "clock_insertion passed the stock tree"; exit 1; \
	else grep "over the limit" $(FLOW_DIR)/clock_insertion_bad.log; fi

# clock insertion delay along the planned trunk
clock-estimate: $(FLOW_DIR)/place.odb
	$(FLOW_ENV) $(OPENROAD) flow/clock_estimate.tcl | tee $(FLOW_DIR)/clock_estimate.log
