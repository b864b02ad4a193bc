SHELL := /bin/bash
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# FLOW
# ---------------------------------------------------------------------------
# Each stage reads the database of the stage before and saves its own. A
# stage runs again only when the content of its inputs changes: its hash
# file is rewritten only then, and the hash of every stage takes in the hash
# of the stage before. File names enter the hash relative to the checkout, so
# a clone at another path reuses a build folder's stages.

BLOCK := lionrock_spc
BUILD := build/$(BLOCK)
DESIGN_FILE := design.json
FLOW := flow/$(BLOCK)

export BUILD_DIR := $(abspath $(BUILD))
export DESIGN_JSON := $(abspath $(DESIGN_FILE))
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit
YOSYS := yosys -c
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
RTL_FILES := $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.relpath(os.path.join(os.path.dirname(sys.argv[1]), f)) for f in d["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_LIBRARY := flow/lib.tcl $(FLOW)/setup.tcl
HASH_DIR := $(BUILD)/hash
LOG_DIR := $(BUILD)/logs

# Scripts that more than one stage reads: the clock wire estimate and the
# tree gate, the balancing, and the trunk route's library.
CLOCK_PLAN := $(FLOW)/clock_estimate.tcl $(FLOW)/balance.tcl
TRUNK_ROUTE := $(FLOW)/route_trunks.tcl $(FLOW)/trunk_markers.tcl $(FLOW)/eco_trunks.tcl $(FLOW)/eco_lib.tcl $(FLOW)/wire_shapes.tcl $(FLOW)/eco_route.tcl

AGED_LIBS := $(BUILD)/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib $(BUILD)/lib/sky130_fd_sc_hd__ff_n40C_1v95_aged.lib
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(BUILD)/sram/$(sram).lef $(BUILD)/sram/$(sram).lib)

# $(call content_hash,STAGE,FILES,UPSTREAM_HASHES)
define content_hash
$(HASH_DIR)/$(1).hash: FORCE $(3)
	@mkdir -p $$(@D)
	@{ echo $(2); cat $(2) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

# $(call run_stage,LOG,COMMAND)
define run_stage
@mkdir -p $(LOG_DIR)
@echo "flow: $(1)"
@start=$$(date +%s); \
if ! $(2) > $(LOG_DIR)/$(1).log 2>&1; then tail -40 $(LOG_DIR)/$(1).log; echo "flow: $(1) FAILED, see $(LOG_DIR)/$(1).log"; exit 1; fi; \
echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

$(eval $(call content_hash,views,scripts/aged_liberty.tcl scripts/sram_views.tcl))
$(eval $(call content_hash,synth,$(FLOW)/synth.tcl $(FLOW)/setup.tcl flow/abc_delay.script $(DESIGN_FILE) $(RTL_FILES),$(HASH_DIR)/views.hash))
$(eval $(call content_hash,floorplan,$(FLOW)/floorplan.tcl $(FLOW_LIBRARY),$(HASH_DIR)/synth.hash))
$(eval $(call content_hash,pdn,$(FLOW)/pdn.tcl $(FLOW_LIBRARY),$(HASH_DIR)/floorplan.hash))
$(eval $(call content_hash,scan_replace,$(FLOW)/scan_replace.tcl $(FLOW_LIBRARY),$(HASH_DIR)/pdn.hash))
$(eval $(call content_hash,place_global,$(FLOW)/place_global.tcl $(FLOW_LIBRARY) constraints/func.sdc,$(HASH_DIR)/scan_replace.hash))
$(eval $(call content_hash,scan_stitch,$(FLOW)/scan_stitch.tcl $(FLOW_LIBRARY) constraints/func.sdc,$(HASH_DIR)/place_global.hash))
$(eval $(call content_hash,place_detail,$(FLOW)/place_detail.tcl $(FLOW_LIBRARY) constraints/func.sdc,$(HASH_DIR)/scan_stitch.hash))
$(eval $(call content_hash,cts,$(FLOW)/cts.tcl $(CLOCK_PLAN) $(FLOW_LIBRARY) constraints/func.sdc,$(HASH_DIR)/place_detail.hash))
$(eval $(call content_hash,route_global,$(FLOW)/route_global.tcl $(CLOCK_PLAN) $(FLOW)/calibrate.tcl $(FLOW_LIBRARY) constraints/func.sdc,$(HASH_DIR)/cts.hash))
$(eval $(call content_hash,route_detail,$(FLOW)/route_detail.tcl $(TRUNK_ROUTE) $(FLOW)/clock_estimate.tcl $(FLOW_LIBRARY),$(HASH_DIR)/route_global.hash))
$(eval $(call content_hash,eco,$(FLOW)/eco.tcl $(FLOW)/eco_repair.tcl $(FLOW)/eco_clock.tcl $(CLOCK_PLAN) $(FLOW)/extract.tcl $(FLOW)/cuts.tcl $(TRUNK_ROUTE) $(FLOW_LIBRARY) constraints/func.sdc,$(HASH_DIR)/route_detail.hash))
$(eval $(call content_hash,antenna,$(FLOW)/antenna.tcl $(FLOW)/antenna_repair.tcl $(TRUNK_ROUTE) $(FLOW_LIBRARY),$(HASH_DIR)/eco.hash))
$(eval $(call content_hash,finish,$(FLOW)/finish.tcl $(FLOW_LIBRARY) constraints/func.sdc,$(HASH_DIR)/antenna.hash))
$(eval $(call content_hash,gds,scripts/stream_gds.py,$(HASH_DIR)/finish.hash))

$(AGED_LIBS) $(SRAM_VIEWS) &: $(HASH_DIR)/views.hash
	$(call run_stage,0_aged_slow,tclsh scripts/aged_liberty.tcl $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(word 1,$(AGED_LIBS)))
	$(call run_stage,0_aged_fast,tclsh scripts/aged_liberty.tcl $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(word 2,$(AGED_LIBS)))
	$(call run_stage,0_sram_views,tclsh scripts/sram_views.tcl $(BUILD)/sram $(SRAMS))

$(BUILD)/synth.v: $(HASH_DIR)/synth.hash | $(AGED_LIBS) $(SRAM_VIEWS)
	$(call run_stage,1_synth,$(YOSYS) $(FLOW)/synth.tcl)
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(HASH_DIR)/floorplan.hash | $(BUILD)/synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) $(FLOW)/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(HASH_DIR)/pdn.hash | $(BUILD)/2_floorplan.odb
	$(call run_stage,3_pdn,$(OPENROAD) $(FLOW)/pdn.tcl)

$(BUILD)/4_scan_replace.odb: $(HASH_DIR)/scan_replace.hash | $(BUILD)/3_pdn.odb
	$(call run_stage,4_scan_replace,$(OPENROAD) $(FLOW)/scan_replace.tcl)

$(BUILD)/5_global.odb: $(HASH_DIR)/place_global.hash | $(BUILD)/4_scan_replace.odb
	$(call run_stage,5_global,$(OPENROAD) $(FLOW)/place_global.tcl)

$(BUILD)/6_stitched.odb: $(HASH_DIR)/scan_stitch.hash | $(BUILD)/5_global.odb
	$(call run_stage,6_stitched,$(OPENROAD) $(FLOW)/scan_stitch.tcl)

$(BUILD)/7_placed.odb: $(HASH_DIR)/place_detail.hash | $(BUILD)/6_stitched.odb
	$(call run_stage,7_placed,$(OPENROAD) $(FLOW)/place_detail.tcl)

$(BUILD)/8_cts.odb: $(HASH_DIR)/cts.hash | $(BUILD)/7_placed.odb
	$(call run_stage,8_cts,$(OPENROAD) $(FLOW)/cts.tcl)

$(BUILD)/9_groute.odb: $(HASH_DIR)/route_global.hash | $(BUILD)/8_cts.odb
	$(call run_stage,9_groute,$(OPENROAD) $(FLOW)/route_global.tcl)

$(BUILD)/10_droute.odb: $(HASH_DIR)/route_detail.hash | $(BUILD)/9_groute.odb
	$(call run_stage,10_droute_trunks,$(OPENROAD) $(FLOW)/route_trunks.tcl)
	$(call run_stage,10_droute,$(OPENROAD) $(FLOW)/route_detail.tcl)

# Repair after routing: antenna diodes and slow pins on the detailed wires,
# with the untouched trunks held while only what changed is routed again.
$(BUILD)/11_eco.odb: $(HASH_DIR)/eco.hash | $(BUILD)/10_droute.odb
	$(call run_stage,11_eco,$(OPENROAD) $(FLOW)/eco.tcl)

# Antenna ECO: a net with a gate pin that the repair stage left over the
# antenna rule is split by a buffer, and the changed nets are routed again.
$(BUILD)/11_antenna.odb: $(HASH_DIR)/antenna.hash | $(BUILD)/11_eco.odb
	$(call run_stage,11_antenna,$(OPENROAD) $(FLOW)/antenna.tcl)

# The final database, with fill. The hand-off views are written from it by
# flow/handoff.mk.
$(BUILD)/final.odb: $(HASH_DIR)/finish.hash | $(BUILD)/11_antenna.odb
	$(call run_stage,12_final,$(OPENROAD) $(FLOW)/finish.tcl)

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(abspath $(BUILD)/sram/$(sram).lef))
GDS_CELLS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

$(BUILD)/final.gds: $(HASH_DIR)/gds.hash | $(BUILD)/final.odb
	$(call run_stage,13_gds,klayout -zz -r scripts/stream_gds.py -rd def_file=$(BUILD)/final.def -rd out_file=$@ \
		-rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)")

.PHONY: views synth floorplan pdn global-place place cts global-route detail-route eco antenna final gds clock-picture layout-picture floorplan-rules early FORCE
views: $(AGED_LIBS) $(SRAM_VIEWS)
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/6_stitched.odb
place: $(BUILD)/7_placed.odb
cts: $(BUILD)/8_cts.odb
global-route: $(BUILD)/9_groute.odb
detail-route: $(BUILD)/10_droute.odb
eco: $(BUILD)/11_eco.odb
antenna: $(BUILD)/11_antenna.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# A picture of the clock tree: nets on the trunk rule in blue, the other
# nets that reach gates and leaf buffers in green.
clock-picture: $(BUILD)/8_cts.odb
	CLOCK_DB=$(BUILD)/8_cts.odb EDGE_FILE=$(BUILD)/reports/8_cts_tree.txt $(OPENROAD) scripts/clock_tree_edges.tcl
	klayout -zz -r scripts/clock_tree_picture.py -rd edge_file=$(BUILD)/reports/8_cts_tree.txt -rd out_file=$(BUILD)/reports/8_cts_tree.png

FLOORPLAN_CHECK_DB ?= $(BUILD)/7_placed.odb
# A picture of the routed layout, 900 pixels wide in 64 colours for the run
# records (ImageMagick).
layout-picture: $(BUILD)/final.odb
	PICTURE_DB=$(BUILD)/final.odb PICTURE_FILE=$(BUILD)/reports/final.png $(OPENROAD) scripts/layout_picture.tcl
	convert $(BUILD)/reports/final.png -resize 900x -colors 64 $(BUILD)/reports/final_small.png

floorplan-rules: $(BUILD)/7_placed.odb
	FLOORPLAN_DB=$(FLOORPLAN_CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

early: $(BUILD)/7_placed.odb
	signoff run -j 8 signoff/$(BLOCK).toml --early $(BUILD)/7_placed.odb --out build/signoff-early

FORCE:

# ---------------------------------------------------------------------------
# SIGN-OFF
# ---------------------------------------------------------------------------
# The layout to GDS, the sign-off command over every group in both modes and
# at every corner, and the project's own checks: scan, clocks and trunks on
# the final database, the floorplan rules on the placed one. Every step runs
# even when one before it fails; the target fails if any did.
# SIGNOFF_ARGS=--record writes runs/signoff.csv.
SIGNOFF_OUT := build/signoff/$(BLOCK)
SIGNOFF_ARGS ?=
FINAL_CHECKS := build/checks-final

.PHONY: signoff
signoff:
	$(MAKE) gds handoff
	@failed=""; \
	signoff run -j 8 signoff/$(BLOCK).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) check-scan SCAN_DB=$(BUILD)/final.odb CHECKS_BUILD=$(FINAL_CHECKS) || failed="$$failed check-scan"; \
	$(MAKE) check-xprop CHECKS_BUILD=$(FINAL_CHECKS) || failed="$$failed check-xprop"; \
	$(MAKE) check-clocks CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CHECKS_BUILD=$(FINAL_CHECKS) || failed="$$failed check-clocks"; \
	$(MAKE) check-trunks TRUNK_DB=$(BUILD)/final.odb CHECKS_BUILD=$(FINAL_CHECKS) || failed="$$failed check-trunks"; \
	$(MAKE) check-cross-pass CHECKS_BUILD=$(FINAL_CHECKS) || failed="$$failed check-cross-pass"; \
	$(MAKE) floorplan-rules || failed="$$failed floorplan-rules"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# ---------------------------------------------------------------------------
# CONTINUOUS INTEGRATION
# ---------------------------------------------------------------------------

# The sign-off groups and the flow to placement share no files, so they run
# side by side; the sign-off output is printed once both have ended.
CI_SIGNOFF_LOG := build/signoff-ci.log

.PHONY: ci
ci:
	$(MAKE) views
	@mkdir -p build; failed=""; \
	signoff run -j 6 signoff/$(BLOCK).toml --only lock,design,bench,mutants,coverage --out build/signoff-ci \
		> $(CI_SIGNOFF_LOG) 2>&1 & checks=$$!; \
	$(MAKE) place || failed="$$failed place"; \
	$(MAKE) early || failed="$$failed early"; \
	$(MAKE) floorplan-rules || failed="$$failed floorplan-rules"; \
	wait $$checks || failed="$$failed signoff"; \
	cat $(CI_SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

# ---------------------------------------------------------------------------
# MODELS AND OWN CHECKS
# ---------------------------------------------------------------------------
include model/model.mk
-include checks/checks.mk
include flow/handoff.mk

.PHONY: model-test
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'
