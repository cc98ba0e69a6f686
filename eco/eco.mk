# ECO 1 on the release-1.2 layout, included by the top Makefile.
#
# rtl/ and tb/ keep release 1.2, from which make builds the base layout in FLOW_DIR. The ECO's
# RTL and bench are patched copies in ECO_DIR, its netlist is synthesised from that RTL, and the
# ECO script edits the base's final database.

ECO_DIR := $(BUILD)/eco1
ECO_CONFIG := signoff/dracaena_acq_eco1.toml
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(FLOW_RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-sources eco-synth eco-layout eco-gds eco-signoff eco-own-checks eco-handoff eco-handoff-readback

# Patched copies, rewritten only where their content changes, so that a stage hashed on them
# is not redone for nothing.
eco-sources:
	@rm -rf $(ECO_DIR)/sources.new && mkdir -p $(ECO_DIR)/sources.new
	@cp -r rtl tb $(ECO_DIR)/sources.new/
	@for patch in eco/eco1/rtl.patch eco/eco1/tb.patch; do \
		[ -f $$patch ] || continue; \
		patch -s -p1 -d $(ECO_DIR)/sources.new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_DIR)/sources.new -name '*.orig' -delete
	@$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_DIR) $(ECO_DIR)/sources.new/design.json
	@mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@cd $(ECO_DIR)/sources.new && for file in rtl/* tb/* design.json; do \
		cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	@rm -rf $(ECO_DIR)/sources.new

# the patched RTL through the flow's own synthesis
eco-synth: eco-sources
	+$(MAKE) --no-print-directory FLOW_DIR=$(ECO_SYNTH_DIR) FLOW_RTL="$(ECO_RTL)" synth

# layout
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_ENV = FLOW_DIR=$(ECO_LAYOUT) KIT_DIR=$(KIT_DIR) W=$(W) CI_FLOW= TMPDIR=/tmp
ECO_LIBERTY = --liberty $(CELL_LIBERTY) $(foreach liberty,$(SRAM_LIBERTY),--liberty $(liberty))

ECO_INPUTS_droute = eco/eco1/edit.tcl eco/eco1/route.tcl flow/eco_common.tcl flow/eco_route.tcl flow/load.tcl \
	$(FLOW_COMMON) constraints/dracaena_acq.sdc $(ECO_LAYOUT)/cones.tcl $(FLOW_DIR)/final.odb $(FLOW_DIR)/scan_chains.txt
ECO_INPUTS_eco = $(subst $(FLOW_DIR)/droute.odb,$(ECO_LAYOUT)/droute.odb,$(FLOW_INPUTS_eco))
ECO_INPUTS_final = flow/final.tcl flow/load.tcl $(FLOW_COMMON) $(ECO_LAYOUT)/eco.odb

.PHONY: eco-inputs
$(ECO_LAYOUT)/%.inputs: eco-inputs
	@mkdir -p $(ECO_LAYOUT)
	@cat $(ECO_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_LAYOUT)/droute.inputs: $(ECO_LAYOUT)/cones.tcl $(FLOW_DIR)/final.odb $(ECO_LAYOUT)/dont_use.txt
$(ECO_LAYOUT)/eco.inputs: $(ECO_LAYOUT)/droute.odb
$(ECO_LAYOUT)/final.inputs: $(ECO_LAYOUT)/eco.odb

$(ECO_LAYOUT)/dont_use.txt: $(FLOW_DIR)/dont_use.txt
	@mkdir -p $(ECO_LAYOUT)
	cp $< $@

# The cones of the two changed registers, written only when they change
$(ECO_LAYOUT)/cones.tcl: eco-synth $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO_LAYOUT)
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_SYNTH_DIR)/synth.v $(ECO_LIBERTY) --names $(FLOW_DIR)/final.v \
		--register u_confirm.newest_valid \
		--new-register u_sequencer.confirm_clear_newest=u_sequencer.confirm_clear --out $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

define eco_stage
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_BASE=$(FLOW_DIR)/final.odb $(2) > $(ECO_LAYOUT)/$(1)_stage.log 2>&1 || { tail -30 $(ECO_LAYOUT)/$(1)_stage.log; rm -f $@; exit 1; }; \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) scripts/cell_list.py check $(3) > $(ECO_LAYOUT)/$(1)_cell_list.log 2>&1 || { cat $(ECO_LAYOUT)/$(1)_cell_list.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LAYOUT)/$(1)_cell_list.log
endef

# edit and route, then the flow's post-route ECO stage and its final stage in the ECO's folder
# The edit also writes the ECO's scan chain list, the base's with the new register in it.
$(ECO_LAYOUT)/droute.odb: $(ECO_LAYOUT)/droute.inputs
	$(call eco_stage,droute,ECO_CHAINS=$(FLOW_DIR)/scan_chains.txt $(OPENROAD) eco/eco1/route.tcl,$@)
	@grep -E "^eco: [0-9]+ cells added|^eco: removed|^eco: placed|joins chain|without a guide|violations" $(ECO_LAYOUT)/droute_stage.log

$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/droute.odb
	@test -f $@ || { echo "eco: the edit wrote no $@"; exit 1; }

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/eco.inputs
	$(call eco_stage,eco,$(OPENROAD) flow/eco.tcl,$@)
	@grep -E "^eco: " $(ECO_LAYOUT)/eco_stage.log

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.inputs
	$(call eco_stage,final,$(OPENROAD) flow/final.tcl,$@)

$(ECO_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(ECO_LAYOUT)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef) $(abspath $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef) $(SRAM_LEF) \
		--reference-dir $(abspath $(ECO_LAYOUT)) --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/klayout.lyt
	klayout -zz -rd design_name=dracaena_acq -rd in_def=$(ECO_LAYOUT)/final.def \
		-rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; rm -f $@; exit 1; }
	@grep -i -E "error" $(ECO_LAYOUT)/gds.log && { rm -f $@; exit 1; } || true

eco-layout: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/scan_chains.txt
eco-gds: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/scan_chains.txt

# Sign-off of the ECO, and the project's own checks on its layout. The floorplan and scan check
# and the scan shift run on the ECO's final database and netlist with its chain list. The
# bad-input checks are the base's, on the base's databases.
ECO_SIGNOFF_ARGS ?=
eco-signoff: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/scan_chains.txt
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(ECO_SIGNOFF_ARGS) --out $(ECO_DIR)/signoff/full || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

eco-own-checks: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/scan_chains.txt eco-sources $(SRAM_LIBERTY)
	@status=0; \
	scripts/scan_shift.sh $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_DIR)/scan_shift_final || status=1; \
	CHECK_ODB=$(ECO_LAYOUT)/final.odb $(ECO_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(ECO_DIR)/check_floorplan_final.log 2>&1 || status=1; \
	grep -E "FAIL|NOT JUDGED|scan_|check_floorplan: PASS on" $(ECO_DIR)/check_floorplan_final.log; \
	CHECK_ODB=$(ECO_LAYOUT)/final.odb CHECK_SPEF=$(wildcard $(ECO_DIR)/signoff/full/parasitics/ss_100C_1v60*.spef) \
		$(ECO_ENV) $(OPENROAD) scripts/clock_insertion.tcl > $(ECO_DIR)/clock_insertion_final.log 2>&1 || status=1; \
	tail -3 $(ECO_DIR)/clock_insertion_final.log; \
	bash scripts/xcheck.sh $(ECO_LAYOUT)/final.v $(ECO_DIR)/xcheck_final || status=1; \
	$(PYTHON) scripts/reset_data_check.py --design $(ECO_DIR)/design.json $(RESET_DATA_LIBERTY) --out $(ECO_DIR)/reset_data || status=1; \
	$(MAKE) -k check-floorplan clock-insertion-bad scan-shift-bad xcheck-bad cell-list-bad reset-data-bad || status=1; \
	exit $$status

# hand-off views of the ECO's layout, as make handoff writes them for the base
ECO_HANDOFF_DIR = $(ECO_LAYOUT)/handoff
eco-handoff: $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/scan_chains.txt handoff-check-bad
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
		echo "eco-handoff: views at $$corner"; \
		HANDOFF_CORNER=$$corner $(ECO_ENV) $(OPENROAD) flow/handoff.tcl > $(ECO_LAYOUT)/handoff_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_LAYOUT)/handoff_$$corner.log; exit 1; }; \
		for mode in $(HANDOFF_MODES); do \
			HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(ECO_ENV) $(OPENROAD) flow/handoff_sdc.tcl > $(ECO_LAYOUT)/handoff_sdc_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(ECO_LAYOUT)/handoff_sdc_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	cp $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final_pg.v $(ECO_LAYOUT)/scan_chains.txt $(ECO_HANDOFF_DIR)/
	$(PYTHON) scripts/check_handoff.py $(ECO_HANDOFF_DIR)

eco-handoff-readback:
	@set -o pipefail; for corner in $(HANDOFF_READBACK_CORNERS); do \
		for view in model flat; do \
			READBACK_DIR=$(ECO_HANDOFF_DIR) READBACK_CORNER=$$corner READBACK_VIEW=$$view $(ECO_ENV) \
				$(OPENROAD) scripts/handoff_readback.tcl > $(ECO_LAYOUT)/readback_$${view}_$$corner.log 2>&1 \
				&& grep -q "^READBACK DONE" $(ECO_LAYOUT)/readback_$${view}_$$corner.log \
				|| { tail -20 $(ECO_LAYOUT)/readback_$${view}_$$corner.log; exit 1; }; \
			grep "^readback:" $(ECO_LAYOUT)/readback_$${view}_$$corner.log; \
		done; \
	done | tee $(ECO_LAYOUT)/readback.txt
