SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
PROJECT_ROOT := $(CURDIR)
BUILD := $(PROJECT_ROOT)/build/flow

include flow/sources.mk

# The platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4, which has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' $(if $(filter command line,$(origin RTL_FILES)),RTL_FILES='$(RTL_FILES)')
ORFS_RESULTS := $(BUILD)/results/asap7/lomond_dpdo/base
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
STAGE_ENV := PROJECT_ROOT=$(PROJECT_ROOT) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

SDC := constraints/lomond_dpdo.func.sdc constraints/lomond_dpdo.shift.sdc
STAGE_COMMON := flow/scripts/load.tcl $(BUILD)/libraries.tcl $(SDC)

.PHONY: flow synth floorplan pdn place cts image clean_flow FORCE
flow: place

# STAMPS
# A stamp holds the hashes of a stage's inputs, named relative to the project and build folders, and is rewritten only
# when they change, so a stage reruns on a change of content and never on a date or a folder's path alone.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(BUILD)
	@{ echo '$($*_settings)'; sha256sum $($*_inputs) | sed -e 's|$(BUILD)/||' -e 's|$(PROJECT_ROOT)/||'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Synthesis reads only the first clock's period from the SDC.
synth_inputs := flow/config.mk flow/sources.mk $(RTL_PATHS)
synth_settings := $(DONT_USE) $(NUM_CORES) $(RTL_FILES) $(shell grep -m1 create_clock constraints/lomond_dpdo.func.sdc)
floorplan_inputs := flow/scripts/floorplan.tcl $(STAGE_COMMON) $(BUILD)/1_synth.odb
pdn_inputs := flow/scripts/pdn.tcl $(STAGE_COMMON) $(BUILD)/2_floorplan.odb
place_inputs := flow/scripts/place.tcl $(STAGE_COMMON) $(BUILD)/2_pdn.odb
cts_inputs := flow/scripts/cts.tcl $(STAGE_COMMON) $(BUILD)/3_place.odb

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.odb
$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb
$(BUILD)/place.stamp: $(BUILD)/2_pdn.odb
$(BUILD)/cts.stamp: $(BUILD)/3_place.odb

# SYNTHESIS
synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(BUILD)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES | sed -n 's/^\(SLOW\|FAST\)_LIB_FILES: \(.*\)/set \L\1\E_libraries {\2}/p' > $(BUILD)/libraries.tcl
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/libraries.tcl: $(BUILD)/1_synth.odb

# FLOORPLAN AND POWER GRID
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	cd $(BUILD) && $(STAGE_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/scripts/floorplan.tcl 2>&1 | tee 2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/2_pdn.odb: $(BUILD)/pdn.stamp
	cd $(BUILD) && $(STAGE_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/scripts/pdn.tcl 2>&1 | tee 2_pdn.log; test $${PIPESTATUS[0]} -eq 0

# PLACEMENT
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	cd $(BUILD) && $(STAGE_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/scripts/place.tcl 2>&1 | tee 3_place.log; test $${PIPESTATUS[0]} -eq 0

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	cd $(BUILD) && $(STAGE_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/scripts/cts.tcl 2>&1 | tee 4_cts.log; test $${PIPESTATUS[0]} -eq 0

# PICTURE
image_inputs := flow/scripts/image.tcl $(BUILD)/3_place.odb
$(BUILD)/image.stamp: $(BUILD)/3_place.odb

image: runs/3_place.png

runs/3_place.png: $(BUILD)/image.stamp
	cd $(BUILD) && QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) IMAGE_STAGE=3_place IMAGE_FILE=$(PROJECT_ROOT)/$@ \
	  openroad -no_init -threads $(NUM_CORES) -gui -exit $(PROJECT_ROOT)/flow/scripts/image.tcl

clean_flow:
	rm -rf $(BUILD)

# CHECKS
# The test command of the README. Signoff's function checks need only the sources; the early run and the floorplan
# check read the placed database.
SIGNOFF_CONFIG := signoff/lomond_dpdo.toml
SIGNOFF_OUT := build/signoff

.PHONY: test bench early floorplan_check scan_sim ci

test:
	python3 -m pytest -q -p no:cacheprovider tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

floorplan_check: $(BUILD)/3_place.odb
	openroad -python -no_init -exit scripts/check_floorplan.py -- $(BUILD)/3_place.odb

scan_sim: $(BUILD)/3_place.odb
	python3 scripts/scan_shift_sim.py $(BUILD)/3_place.odb --work $(BUILD)/scan_shift

ci: test bench place early floorplan_check scan_sim
