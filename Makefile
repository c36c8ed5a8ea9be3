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

.PHONY: flow synth floorplan pdn place cts route detail_route reroute eco finish gds views image routed_image clean_flow FORCE
flow: place

# STAMPS
# A stamp holds the hashes of a stage's inputs, named relative to the project and build folders, and is rewritten only
# when they change, so a stage reruns on a change of content and never on a date or a folder's path alone.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(BUILD)
	@{ echo '$($*_settings)'; sha256sum $($*_inputs) | sed -e 's|$(BUILD)/||' -e 's|$(PROJECT_ROOT)/||'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# Synthesis reads only the first clock's period from the SDC.
synth_inputs := flow/config.mk flow/sources.mk flow/scripts/synth_canonicalize.tcl $(RTL_PATHS)
synth_settings := $(DONT_USE) $(NUM_CORES) $(RTL_FILES) $(shell grep -m1 create_clock constraints/lomond_dpdo.func.sdc)
floorplan_inputs := flow/scripts/floorplan.tcl $(STAGE_COMMON) $(BUILD)/1_synth.odb
pdn_inputs := flow/scripts/pdn.tcl $(STAGE_COMMON) $(BUILD)/2_floorplan.odb
place_inputs := flow/scripts/place.tcl flow/scripts/stitch.tcl $(STAGE_COMMON) $(BUILD)/2_pdn.odb
cts_inputs := flow/scripts/cts.tcl flow/scripts/clock_trim.tcl flow/scripts/clone_gates.tcl flow/scripts/scan_balance.tcl flow/scripts/shift_hold.tcl \
  flow/scripts/offset_trim.tcl constraints/lomond_dpdo.offsets.csv $(STAGE_COMMON) $(BUILD)/3_place.odb
route_inputs := flow/scripts/route.tcl $(STAGE_COMMON) $(BUILD)/4_cts.odb
detail_route_inputs := flow/scripts/detail_route.tcl $(STAGE_COMMON) $(BUILD)/5_1_grt.odb
reroute_inputs := flow/scripts/reroute.tcl $(STAGE_COMMON) $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_drc.rpt
eco_inputs := flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/offset_trim.tcl flow/scripts/setup_swap.tcl \
  constraints/lomond_dpdo.offsets.csv \
  $(BUILD)/libraries.tcl $(SDC) $(BUILD)/5_3_reroute.odb $(BUILD)/5_3_reroute_drc.rpt
finish_inputs := flow/scripts/finish.tcl $(STAGE_COMMON) $(BUILD)/5_4_eco.odb

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.odb
$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb
$(BUILD)/place.stamp: $(BUILD)/2_pdn.odb
$(BUILD)/cts.stamp: $(BUILD)/3_place.odb
$(BUILD)/route.stamp: $(BUILD)/4_cts.odb
$(BUILD)/detail_route.stamp: $(BUILD)/5_1_grt.odb
$(BUILD)/reroute.stamp: $(BUILD)/5_2_route.odb
$(BUILD)/eco.stamp: $(BUILD)/5_3_reroute.odb
$(BUILD)/finish.stamp: $(BUILD)/5_4_eco.odb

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

# The tree and the functional repair, then hold repair with the shift constraints in a session of its own.
$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	cd $(BUILD) && $(STAGE_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/scripts/cts.tcl 2>&1 | tee 4_cts.log; test $${PIPESTATUS[0]} -eq 0
	cd $(BUILD) && $(STAGE_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/scripts/shift_hold.tcl 2>&1 | tee 4_cts_shift.log; \
	  test $${PIPESTATUS[0]} -eq 0

# ROUTING
# Detailed routing is most of the flow's time and runs on more threads. The router's result does not depend on their
# number, but the count is fixed so that runs repeat.
ROUTE_CORES := 12
route: $(BUILD)/5_1_grt.odb
detail_route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/route.stamp
	cd $(BUILD) && $(STAGE_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/scripts/route.tcl 2>&1 | tee 5_1_grt.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/5_2_route.odb: $(BUILD)/detail_route.stamp
	cd $(BUILD) && $(STAGE_ENV) openroad -no_init -threads $(ROUTE_CORES) -exit $(PROJECT_ROOT)/flow/scripts/detail_route.tcl 2>&1 \
	  | tee 5_2_route.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/5_2_route_drc.rpt: $(BUILD)/5_2_route.odb

# REROUTE
# The nets that the detailed route leaves in violation are routed again (runs/reroute-1.rst).
reroute: $(BUILD)/5_3_reroute.odb

$(BUILD)/5_3_reroute.odb: $(BUILD)/reroute.stamp
	cd $(BUILD) && $(STAGE_ENV) openroad -no_init -threads $(ROUTE_CORES) -exit $(PROJECT_ROOT)/flow/scripts/reroute.tcl 2>&1 \
	  | tee 5_3_reroute.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/5_3_reroute_drc.rpt: $(BUILD)/5_3_reroute.odb

# ECO
# SRAM clock offset trim, setup repair by threshold swaps and hold repair in both modes against the extracted wires of
# the rerouted database, then routing of only what changed (runs/eco-3.rst, runs/eco-5.rst, runs/eco-6.rst). Each step
# is a session of its own (flow/scripts/eco.tcl, one log each): the first extraction, because extraction drops the
# router's patches from the database in memory, and each mode, because the shift constraints replace the functional
# ones. The changed nets lose their wires and get guides from a global route of the whole block without wires, and the
# detailed route reads them. The sessions that only read run beside another one. When the detailed route stops on a pin
# without access point (DRT-1231), the nets of that pin's cell lose their wires and it runs again, twice at most. The
# database takes its final name only once every step has passed, and the final database is made from it.
ECO_CORES := 6
eco_log = 5_4_eco_$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log
eco_threads = $(if $(filter detail,$(1)),$(ROUTE_CORES),$(ECO_CORES))
eco_session = cd $(BUILD) && $(STAGE_ENV) ECO_STEP=$(1) ECO_MODE=$(2) ECO_WHEN=$(3) openroad -no_init \
  -threads $(eco_threads) -exit $(PROJECT_ROOT)/flow/scripts/eco.tcl > $(eco_log) 2>&1 || { tail -5 $(eco_log); false; }
eco: $(BUILD)/5_4_eco.odb

$(BUILD)/5_4_eco.odb: $(BUILD)/eco.stamp
	cd $(BUILD) && rm -f 5_4_eco*.log 5_4_eco*.tsv 5_4_eco_*.odb 5_4_eco.rpt 5_4_eco_signatures.tcl 5_4_eco_*.txt
	cd $(BUILD) && $(STAGE_ENV) EXTRACT_DB=5_3_reroute.odb EXTRACT_SPEF=5_4_eco_input.spef $(OPENROAD) \
	  $(PROJECT_ROOT)/flow/scripts/extract.tcl > 5_4_eco_extract.log 2>&1
	( $(call eco_session,report,shift,before) ) & before=$$!; \
	  ( $(call eco_session,repair,func) ); repair=$$?; wait $$before && test $$repair -eq 0
	$(call eco_session,repair,shift)
	$(call eco_session,route)
	$(call eco_session,guides)
	$(call eco_session,attach)
	for attempt in 1 2 3; do \
	  ( $(call eco_session,detail) ) && break; \
	  cp $(BUILD)/5_4_eco_detail.log $(BUILD)/5_4_eco_detail_$$attempt.log; \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(BUILD)/5_4_eco_detail.log \
	    > $(BUILD)/5_4_eco_access.txt; \
	  test -s $(BUILD)/5_4_eco_access.txt && test $$attempt -lt 3 || exit 1; \
	  ( $(call eco_session,access) ) || exit 1; \
	done
	( $(call eco_session,report,func,after) ) & after=$$!; \
	  ( $(call eco_session,report,shift,after) ); shift=$$?; wait $$after && test $$shift -eq 0
	$(call eco_session,table)
	cat $(BUILD)/5_4_eco.rpt
	mv $(BUILD)/5_4_eco_routed.odb $@

# FINAL DATABASE
finish: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	cd $(BUILD) && $(STAGE_ENV) $(OPENROAD) $(PROJECT_ROOT)/flow/scripts/finish.tcl 2>&1 | tee 6_final.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# GDS
# KLayout merges the final DEF with the cells' GDS. ORFS gives the platform's LEF and GDS lists and GDS_ALLOW_EMPTY,
# so the stream-out reads the same files as the flow.
gds_inputs := flow/scripts/gds.py flow/config.mk $(BUILD)/6_final.def
$(BUILD)/gds.stamp: $(BUILD)/6_final.def

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/gds.stamp
	$(ORFS) print-DESIGN_NAME print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES print-KLAYOUT_TECH_FILE \
	  print-GDS_LAYER_MAP print-GDS_ALLOW_EMPTY > $(BUILD)/6_gds.vars
	cd $(BUILD) && klayout -zz -rd def_file=6_final.def -rd gds_file=6_final.gds -rd variables_file=6_gds.vars \
	  -r $(PROJECT_ROOT)/flow/scripts/gds.py 2>&1 | tee 6_gds.log; test $${PIPESTATUS[0]} -eq 0

# HAND-OFF VIEWS
# Each view is written from the final database by a session of its own. The constraints and the timing models read
# the extracted parasitics.
VIEWS := $(BUILD)/views
VIEW_SCRIPT := $(PROJECT_ROOT)/flow/scripts/views.tcl
view_netlist_inputs := flow/scripts/views.tcl $(BUILD)/6_final.odb
view_def_inputs := flow/scripts/views.tcl $(BUILD)/6_final.odb
view_spef_inputs := flow/scripts/views.tcl $(BUILD)/6_final.odb
view_lef_inputs := flow/scripts/views.tcl $(BUILD)/6_final.odb
view_sdc_inputs := flow/scripts/views.tcl $(BUILD)/6_final.odb $(BUILD)/libraries.tcl $(SDC) $(VIEWS)/lomond_dpdo.spef
view_liberty_inputs := flow/scripts/views.tcl $(BUILD)/6_final.odb $(BUILD)/libraries.tcl $(SDC) $(VIEWS)/lomond_dpdo.spef

$(BUILD)/view_netlist.stamp $(BUILD)/view_def.stamp $(BUILD)/view_spef.stamp $(BUILD)/view_lef.stamp: $(BUILD)/6_final.odb
$(BUILD)/view_sdc.stamp $(BUILD)/view_liberty.stamp: $(BUILD)/6_final.odb $(VIEWS)/lomond_dpdo.spef

VIEW_MODELS := slow fast shift_slow shift_fast
views: $(addprefix $(VIEWS)/lomond_dpdo,.v .pg.v .def .spef .lef .func.sdc .shift.sdc $(VIEW_MODELS:%=_%.lib))

$(VIEWS)/lomond_dpdo.v: $(BUILD)/view_netlist.stamp
	cd $(BUILD) && $(STAGE_ENV) VIEW=netlist $(OPENROAD) $(VIEW_SCRIPT) 2>&1 | tee views_netlist.log; test $${PIPESTATUS[0]} -eq 0

$(VIEWS)/lomond_dpdo.pg.v: $(VIEWS)/lomond_dpdo.v

$(VIEWS)/lomond_dpdo.def: $(BUILD)/view_def.stamp
	cd $(BUILD) && $(STAGE_ENV) VIEW=def $(OPENROAD) $(VIEW_SCRIPT) 2>&1 | tee views_def.log; test $${PIPESTATUS[0]} -eq 0

$(VIEWS)/lomond_dpdo.spef: $(BUILD)/view_spef.stamp
	cd $(BUILD) && $(STAGE_ENV) VIEW=spef $(OPENROAD) $(VIEW_SCRIPT) 2>&1 | tee views_spef.log; test $${PIPESTATUS[0]} -eq 0

$(VIEWS)/lomond_dpdo.lef: $(BUILD)/view_lef.stamp
	cd $(BUILD) && $(STAGE_ENV) VIEW=lef $(OPENROAD) $(VIEW_SCRIPT) 2>&1 | tee views_lef.log; test $${PIPESTATUS[0]} -eq 0

# One session for each mode.
$(VIEWS)/lomond_dpdo.%.sdc: $(BUILD)/view_sdc.stamp
	cd $(BUILD) && $(STAGE_ENV) VIEW=sdc VIEW_MODE=$* $(OPENROAD) $(VIEW_SCRIPT) 2>&1 | tee views_sdc_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

# One session for each corner, which alone is loaded, and mode (lomond_dpdo_slow is functional, lomond_dpdo_shift_slow
# scan shift).
$(VIEWS)/lomond_dpdo_%.lib: $(BUILD)/view_liberty.stamp
	cd $(BUILD) && $(STAGE_ENV) VIEW=liberty VIEW_MODEL=$* $(OPENROAD) $(VIEW_SCRIPT) 2>&1 | tee views_liberty_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

# PICTURES
image_inputs := flow/scripts/image.tcl $(BUILD)/3_place.odb
routed_image_inputs := flow/scripts/image.tcl $(BUILD)/6_final.odb
$(BUILD)/image.stamp: $(BUILD)/3_place.odb
$(BUILD)/routed_image.stamp: $(BUILD)/6_final.odb

image: runs/3_place.png
routed_image: runs/6_final.png

runs/3_place.png: $(BUILD)/image.stamp
	cd $(BUILD) && QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) IMAGE_STAGE=3_place IMAGE_FILE=$(PROJECT_ROOT)/$@ \
	  openroad -no_init -threads $(NUM_CORES) -gui -exit $(PROJECT_ROOT)/flow/scripts/image.tcl

# The routed picture's wires make a large PNG, so ImageMagick cuts it to 16 colors.
runs/6_final.png: $(BUILD)/routed_image.stamp
	cd $(BUILD) && QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) IMAGE_STAGE=6_final IMAGE_FILE=$(PROJECT_ROOT)/$@ \
	  openroad -no_init -threads $(NUM_CORES) -gui -exit $(PROJECT_ROOT)/flow/scripts/image.tcl
	convert $@ -colors 16 -strip $@

clean_flow:
	rm -rf $(BUILD)

# CHECKS
# The test command of the README. Signoff's function checks need only the sources; the early run and the floorplan
# check read the placed database.
SIGNOFF_CONFIG := signoff/lomond_dpdo.toml
SIGNOFF_OUT := build/signoff
# The whole run may take more cores than the flow's stages, whose results do not depend on it. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv. --release compares the figures with that file, so signoff refuses both
# in one run: a release is a run with --record, the file committed, and a run with --release on the same build.
SIGNOFF_CORES ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=
BENCH_CORES ?= $(NUM_CORES)

.PHONY: test bench early floorplan_check scan_sim ci ci_placed signoff final_checks measure clock_tree final_scan_sim \
  reset_sim abstract_check

test:
	python3 -m pytest -q -p no:cacheprovider tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(BENCH_CORES) --out $(SIGNOFF_OUT)/function

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

floorplan_check: $(BUILD)/3_place.odb
	openroad -python -no_init -exit scripts/check_floorplan.py -- $(BUILD)/3_place.odb

scan_sim: $(BUILD)/3_place.odb
	python3 scripts/scan_shift_sim.py $(BUILD)/3_place.odb --work $(BUILD)/scan_shift

# CI runs the tests and the function checks beside the flow, then the three checks of the placed database side by side.
# The function checks take 6 cores, which with the flow's 4 and the tests stay inside the machine's 15, and they end
# long before the flow. The early run keeps 4, because 12 did not shorten it. The flow goes through a serial make, so
# that its stages run exactly as they do outside CI. Each part's output is printed as it ends, and CI fails if any part
# failed.
ci:
	$(MAKE) --no-print-directory -k -j 3 -O BENCH_CORES=6 test bench ci_placed

ci_placed:
	$(MAKE) --no-print-directory -j 1 place
	$(MAKE) --no-print-directory -k -j 3 -O early floorplan_check scan_sim

# SIGNOFF
# Every result from a clean checkout to GDS and the hand-off folder, then the whole signoff run and our own scripts on
# the final database. It runs outside CI. Every check runs even when an earlier one fails, and the target fails if any
# did.
OFFSETS := constraints/lomond_dpdo.offsets.csv
FINAL := $(BUILD)/6_final.odb
CHECKS_OUT := $(BUILD)/checks

# The GDS and the view sessions run side by side, and so do our own scripts and the signoff run, each of which reads
# only the final database and the views. The run's text views replace the ones under handoff/ before the signoff run,
# whose rebuilt check then holds them to this run's build, and are committed with its record.
signoff: $(FINAL)
	$(MAKE) --no-print-directory -j 6 -O $(BUILD)/6_final.gds views
	@mkdir -p $(CHECKS_OUT)
	status=0; \
	$(MAKE) --no-print-directory handoff_commit || status=1; \
	$(MAKE) --no-print-directory -k -O final_checks > $(CHECKS_OUT)/final_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS_OUT)/final_checks.log; \
	exit $$status

final_checks: measure clock_tree final_scan_sim reset_sim abstract_check integration_check

measure: $(FINAL)
	openroad -python -no_init -exit scripts/measure_design.py -- $(FINAL)

clock_tree: $(FINAL) $(BUILD)/6_final.spef
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/clock_tree.py $(FINAL) --offsets $(OFFSETS) --libraries $(BUILD)/libraries.tcl \
	  --spef-slow $(BUILD)/6_final.spef --spef-fast $(BUILD)/6_final.spef --report $(CHECKS_OUT)/clock_offsets.rst \
	  --log $(CHECKS_OUT)/clock_tree.log

final_scan_sim: $(FINAL)
	python3 scripts/scan_shift_sim.py $(FINAL) --work $(CHECKS_OUT)/scan_shift

reset_sim: $(BUILD)/6_final.v
	python3 scripts/reset_sim.py $(BUILD)/6_final.v --work $(CHECKS_OUT)/reset_sim

abstract_check: $(VIEWS)/lomond_dpdo.lef
	openroad -python -no_init -exit scripts/check_floorplan.py -- $(FINAL) --only abstract --lef $<

# INTEGRATION
# The hand-off views read as a chip team reads them: the abstract and both timing models under a wrapper with the
# interface's port budgets. The paths may point at another set of views, and INTEGRATION_DATABASE adds the block's own
# port timing from its database.
INTEGRATION_LEF ?= $(VIEWS)/lomond_dpdo.lef
INTEGRATION_SLOW ?= $(VIEWS)/lomond_dpdo_slow.lib
INTEGRATION_FAST ?= $(VIEWS)/lomond_dpdo_fast.lib
INTEGRATION_DATABASE ?= $(FINAL)
INTEGRATION_SPEF ?= $(VIEWS)/lomond_dpdo.spef

.PHONY: integration_check
integration_check:
	python3 scripts/integration_check.py --lef $(INTEGRATION_LEF) --liberty-slow $(INTEGRATION_SLOW) \
	  --liberty-fast $(INTEGRATION_FAST) --work $(CHECKS_OUT)/integration --database $(INTEGRATION_DATABASE) \
	  --spef $(INTEGRATION_SPEF) --libraries $(BUILD)/libraries.tcl

# HAND-OFF
# The folder that chip integration takes (build/flow/handoff), with a manifest naming the commit and the run (make
# handoff RUN=signoff-5). The offset list goes with the core_clk mean latency that its offsets refer to and the
# worst slack of the paths that each offset serves, both measured by the clock tree check on the final database. That
# check also judges the offsets against the built tree, and its verdict goes into the manifest. Only its exit status
# 2, a measurement that did not run or left a listed pin without its slack, stops the hand-off.
RUN ?= unnamed
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(addprefix $(VIEWS)/lomond_dpdo,.v .pg.v .spef .lef .func.sdc .shift.sdc $(VIEW_MODELS:%=_%.lib))
LATENCY := $(CHECKS_OUT)/clock_latency.csv
SLACK := $(CHECKS_OUT)/clock_slack.csv

.PHONY: handoff handoff_commit

handoff: $(BUILD)/6_final.gds $(HANDOFF_VIEWS) $(LATENCY) $(SLACK) abstract_check
	python3 scripts/handoff.py assemble --build $(BUILD) --out $(HANDOFF) --latency $(LATENCY) --slack $(SLACK) \
	  --clock-tree-verdict "$$(tail -1 $(CHECKS_OUT)/clock_latency.txt)" --run '$(RUN)'

$(LATENCY) $(SLACK) &: $(FINAL) $(BUILD)/6_final.spef $(OFFSETS) scripts/clock_tree.py scripts/clock_tree.tcl
	@mkdir -p $(CHECKS_OUT)
	rm -f $(LATENCY) $(SLACK)
	python3 scripts/clock_tree.py $(FINAL) --offsets $(OFFSETS) --libraries $(BUILD)/libraries.tcl \
	  --spef-slow $(BUILD)/6_final.spef --spef-fast $(BUILD)/6_final.spef --latency $(LATENCY).new \
	  --slack $(SLACK).new --log $(CHECKS_OUT)/clock_latency.log > $(CHECKS_OUT)/clock_latency.txt; \
	  status=$$?; tail -1 $(CHECKS_OUT)/clock_latency.txt; \
	  test $$status -le 1 && mv $(LATENCY).new $(LATENCY) && mv $(SLACK).new $(SLACK)

# The text views that integration reads are committed under handoff/, and signoff compares them with the rebuilt
# ones.
handoff_commit: handoff
	python3 scripts/handoff.py commit --out $(HANDOFF)
