SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

PYTHON ?= python3
DESIGN := design.json
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
export CORE_PERIOD_NS := $(shell $(PYTHON) scripts/core_period.py $(DESIGN))

# The mainline builds release 4.1 in build/pnr: release 4.0 with its function repairs, on the 2:3
# outline of the next chip, with the spare modules placed by the flow. Release 4.0 is rebuilt from
# the tree of its last commit (section RELEASE 4.0), releases 3.0, 3.1 and 3.2 from theirs
# (section RELEASES 3.0 TO 3.2), and releases 1.0, 1.1 and 2.0 from their own trees (sections
# RELEASES 1.0 AND 1.1, and RELEASE 2.0).
WORK := build

include tools/tools.mk

# =============================================================================
# TECHNOLOGY SET-UP AND SYNTHESIS
# =============================================================================
# A stage is redone when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when one of them differs.

.PHONY: tech synth count

TECH_DIR := build/tech
export TECH_SETUP := $(TECH_DIR)/setup.tcl
export BLOCK_DIR := flow/block_4_0
BLOCK_SETTINGS := $(BLOCK_DIR)/settings.tcl

tech: $(TECH_SETUP)

# The set-up is an included makefile, so make restarts once it is rewritten. The check runs only
# before the first restart, or a dry run (make -n) would restart for ever.
TECH_CHECK := $(if $(MAKE_RESTARTS),,FORCE)

$(TECH_DIR)/inputs.stamp: $(TECH_CHECK)
	@$(PYTHON) flow/stamp.py $@ flow/tech/make_setup.py $(DESIGN) $(BLOCK_SETTINGS) $(patsubst %,@%,$(wildcard $(TECH_DIR)/kit_files.txt))

$(TECH_SETUP) $(TECH_DIR)/setup.mk &: $(TECH_DIR)/inputs.stamp
	$(PYTHON) flow/tech/make_setup.py --design $(DESIGN) --settings $(BLOCK_SETTINGS) --out $(TECH_DIR)

include $(TECH_DIR)/setup.mk

SYNTH_SDC := constraints/func.sdc
SYNTH_DIR ?= build/synth
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
export NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE | $(TECH_SETUP) $(RTL_FILES)
	@$(PYTHON) flow/stamp.py $@ $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl /opt/signoff/sdc.tcl \
	  $(TECH_SETUP) @$(TECH_DIR)/kit_files.txt --text 'top $(TOP)' --text '$(SYNTHESIS_VERSION)'

$(NETLIST) $(SYNTH_DIR)/$(TOP).sdc &: $(SYNTH_DIR)/inputs.stamp
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages
	@$(SYNTHESIZE)
	@$(PYTHON) flow/count_cells.py $(NETLIST) $(LIBERTY_SLOW) | tee $(SYNTH_DIR)/count.txt

count: $(NETLIST)
	@$(PYTHON) flow/count_cells.py $(NETLIST) $(LIBERTY_SLOW)

# =============================================================================
# FLOORPLAN, POWER GRID AND PLACEMENT
# =============================================================================
# Each stage saves its database and DEF in $(PNR_DIR). A stage's stamp holds the hashes of its
# scripts and of the stamp before it, so a change upstream redoes every stage after it.

.PHONY: floorplan pdn place picture check-floorplan

export PNR_DIR := $(WORK)/pnr
export SDC := constraints/func.sdc
PICTURE := $(PNR_DIR)/3_place.png

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb

# =============================================================================
# CLOCK TREE, ROUTING AND GDS
# =============================================================================

.PHONY: cts route eco final gds

cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco.odb
final: $(PNR_DIR)/final.def
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/1_floorplan.stamp: $(NETLIST) FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) flow/stamp.py $@ $(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(BLOCK_DIR)/floorplan.tcl \
	  flow/spare_modules.tcl flow/free_sites.tcl $(BLOCK_DIR)/spares.tcl \
	  $(BLOCK_SETTINGS) $(TECH_SETUP) @$(TECH_DIR)/kit_files.txt --text '$(LAYOUT_VERSION)' --text 'top $(TOP)'

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.stamp
	TOP=$(TOP) $(call RUN_STAGE,floorplan)

$(PNR_DIR)/2_pdn.stamp: $(PNR_DIR)/1_floorplan.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/1_floorplan.stamp flow/pdn.tcl $(BLOCK_DIR)/pdn.tcl

$(PNR_DIR)/2_pdn.odb $(PNR_DIR)/2_pdn.def &: $(PNR_DIR)/2_pdn.stamp
	$(call RUN_STAGE,pdn)

$(PNR_DIR)/3_place.stamp: $(PNR_DIR)/2_pdn.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/2_pdn.stamp flow/place.tcl flow/scan_stitch.tcl $(BLOCK_DIR)/bands.tcl \
	  $(SDC) /opt/signoff/sdc.tcl

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/chains.txt &: $(PNR_DIR)/3_place.stamp
	$(call RUN_STAGE,place)

# CLOCK TREE AND ROUTING
$(PNR_DIR)/4_cts.stamp: $(PNR_DIR)/3_place.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/3_place.stamp flow/cts.tcl $(SDC) /opt/signoff/sdc.tcl

$(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def &: $(PNR_DIR)/4_cts.stamp
	$(call RUN_STAGE,cts)

$(PNR_DIR)/5_route.stamp: $(PNR_DIR)/4_cts.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/4_cts.stamp flow/route.tcl $(ROUTED_REPAIR)

$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def &: $(PNR_DIR)/5_route.stamp
	$(call RUN_STAGE,route)

# The ECO stage times the routed database on extracted wires and repairs what is left. With
# nothing to repair it saves the database unchanged.
$(PNR_DIR)/5_eco.stamp: $(PNR_DIR)/5_route.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/5_route.stamp flow/eco.tcl $(BLOCK_DIR)/eco_sizes.tcl

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_eco.stamp
	$(call RUN_STAGE,eco)

$(PNR_DIR)/6_final.stamp: $(PNR_DIR)/5_eco.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/5_eco.stamp flow/final.tcl

$(PNR_DIR)/6_final.odb $(PNR_DIR)/final.def &: $(PNR_DIR)/6_final.stamp
	$(call RUN_STAGE,final)

# The GDS merge and the fill follow the content of their inputs, as the stages do. The stream-out
# gives the layer set absolute LEF and map paths, since its own count from the DEF's folder.
$(PNR_DIR)/gds.stamp: $(PNR_DIR)/final.def FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/final.def flow/gds.py $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

$(PNR_DIR)/merged.gds: $(PNR_DIR)/gds.stamp
	$(PYTHON) flow/gds.py --def $(PNR_DIR)/final.def --out $@ --work $(PNR_DIR)/gds \
	  --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(addprefix --macro-lef ,$(MACRO_LEFS)) \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }

# Density fill goes into the merged GDS alone, as shapes in the top cell
$(PNR_DIR)/fill.stamp: $(PNR_DIR)/merged.gds FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/gds.stamp flow/fill.py

$(PNR_DIR)/final.gds: $(PNR_DIR)/fill.stamp
	$(PYTHON) flow/fill.py --gds $(PNR_DIR)/merged.gds --def $(PNR_DIR)/final.def --out $@ --threads 4 \
	  > $(PNR_DIR)/fill.log 2>&1 || { tail -n 20 $(PNR_DIR)/fill.log; exit 1; }
	@grep -E "fill shapes|wrote" $(PNR_DIR)/fill.log

picture: $(PICTURE)

# The layout viewer draws offscreen from the DEF, since it cannot read the router's database
$(PICTURE): $(PNR_DIR)/3_place.def flow/picture.tcl
	DEF=$< IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl \
	  > $(PNR_DIR)/picture.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

# The floorplan check takes the final DEF once it exists and the placed DEF before that, and the
# utilization from the placed DEF. Neither is a prerequisite, so the check never reruns a stage.
FLOORPLAN_DEF ?= $(firstword $(wildcard $(PNR_DIR)/final.def) $(PNR_DIR)/3_place.def)

check-floorplan: $(PNR_DIR)/chains.txt
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --placed-def $(PNR_DIR)/3_place.def \
	  --chains $(PNR_DIR)/chains.txt --block-settings $(BLOCK_SETTINGS) --setup $(TECH_SETUP)

# =============================================================================
# EQUIVALENCE
# =============================================================================
# The routed netlist is proved equal to the RTL in functional mode. The scan enable is held at 0,
# and the scan outputs, which the chains drive in layout and the RTL ties to 0, are taken off
# both sides.

.PHONY: netlist equivalence

EQUIVALENCE_DIR := $(WORK)/equivalence
EQUIVALENCE_NETLIST ?= $(PNR_DIR)/6_final.v
EQUIVALENCE_CONSTANTS := scan_en=0
EQUIVALENCE_REMOVED_PORTS := scan_out

netlist: $(PNR_DIR)/6_final.v

$(PNR_DIR)/netlist.stamp: $(PNR_DIR)/6_final.odb FORCE
	@$(PYTHON) flow/stamp.py $@ $(PNR_DIR)/6_final.stamp flow/netlist.tcl

$(PNR_DIR)/6_final.v: $(PNR_DIR)/netlist.stamp
	$(call RUN_STAGE,netlist)

equivalence: $(EQUIVALENCE_NETLIST)
	$(CHECK_EQUIVALENCE)

# =============================================================================
# HAND-OFF VIEWS
# =============================================================================
# The abstract, the netlist and the SPEF come from one session on the final database. Each mode's
# timing view and SDC at each corner come from a session of its own that reads that SPEF. Every
# view is then read back in a session of its own, and one that fails stops the build. The
# sessions run one after the other, because a stage's log has one name until it is moved.

.PHONY: handoff
.NOTPARALLEL: handoff

HANDOFF_DIR := $(PNR_DIR)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v .spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(addprefix $(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner),.lib .sdc)))
HANDOFF_FILES = VIEW_LEF=$(filter %.lef,$(HANDOFF_VIEWS)) VIEW_NETLIST=$(filter %.v,$(HANDOFF_VIEWS)) \
  VIEW_SPEF=$(filter %.spef,$(HANDOFF_VIEWS))

# A timing view's stem is MODE_CORNER. Shift views come from a view-only copy of the mode's
# constraints that leaves scan_en free, and every view takes sign-off's cell library.
HANDOFF_VIEW_SDC = $(if $(filter shift,$(1)),constraints/shift_views.sdc,constraints/$(1).sdc)
HANDOFF_TIMING = MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
  SDC=$(call HANDOFF_VIEW_SDC,$(word 1,$(subst _, ,$*))) MODE_SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
  VIEW_UNHELD_PORTS=scan_en VIEW_CELL_LIBRARY_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
  VIEW_LIB=$(basename $@).lib VIEW_SDC=$(basename $@).sdc

# $(call CHECK_VIEW,file,environment) reads one view back
CHECK_VIEW = $(2) VIEW=$(1) $(HANDOFF_FILES) $(call RUN_STAGE,handoff_check) && \
  mv $(PNR_DIR)/handoff_check.log $(PNR_DIR)/handoff_check_$(notdir $(1)).log

handoff: $(HANDOFF_VIEWS) $(PNR_DIR)/final.gds
	@ls -l $^

$(filter %.lef %.v %.spef,$(HANDOFF_VIEWS)) &: $(PNR_DIR)/6_final.odb flow/handoff.tcl flow/handoff_check.tcl \
  $(BLOCK_SETTINGS)
	$(HANDOFF_FILES) $(call RUN_STAGE,handoff)
	$(call CHECK_VIEW,$(filter %.lef,$(HANDOFF_VIEWS)))
	$(call CHECK_VIEW,$(filter %.v,$(HANDOFF_VIEWS)))
	$(call CHECK_VIEW,$(filter %.spef,$(HANDOFF_VIEWS)),CORNER=slow)

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.sdc: $(filter %.spef,$(HANDOFF_VIEWS)) flow/handoff_corner.tcl \
  flow/handoff_check.tcl $(BLOCK_SETTINGS) $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) \
  constraints/shift_views.sdc /opt/signoff/sdc.tcl
	$(HANDOFF_TIMING) $(HANDOFF_FILES) $(call RUN_STAGE,handoff_corner)
	mv $(PNR_DIR)/handoff_corner.log $(PNR_DIR)/handoff_$*.log
	$(call CHECK_VIEW,$(basename $@).lib,$(HANDOFF_TIMING))
	$(call CHECK_VIEW,$(basename $@).sdc,$(HANDOFF_TIMING))

# =============================================================================
# TESTS AND SIGN-OFF
# =============================================================================
# `make ci` is the test command of the README. Each sign-off run gets its own output folder,
# since a run empties the folder it writes.

.PHONY: ci test-model unit-benches bench-lanes signoff-function signoff-bench signoff-early signoff signoff-layout cases

SIGNOFF_CONFIG := signoff/$(TOP)_4_1.toml
MODEL_TESTS := tests/model
SIGNOFF_OUT := $(WORK)/signoff
CI_CHECKS := lock,design,bench,mutants,coverage

test-model: $(RTL_FILES)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_TESTS)

# Unit benches of the FP32 pipelines, pivot unit, stream FIFOs and SRAM wrappers, with their
# clock-gate enables and idle flags, the core reset against the link registers of core_clk, and
# the runs of the top-level bench beyond the twelve that design.json holds
unit-benches: $(RTL_FILES)
	tests/unit/run_fp32.sh --out $(WORK)/unit/fp32
	tests/unit/run_gates.sh --out $(WORK)/unit/gates
	tests/unit/run_reset_crossing.sh --out $(WORK)/unit/reset_crossing
	tests/unit/run_top_runs.sh --out $(WORK)/unit/top_runs

cases:
	$(PYTHON) model/make_cases.py

bench-lanes:
	scripts/bench_lanes.sh 8
	scripts/bench_lanes.sh 9

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/function

signoff-early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# CI runs three jobs side by side: release 4.1's layout with its checks, its function checks, and
# the other tests. A job takes four threads, or eight in synthesis and detailed routing. The
# rebuilds of releases 3.0 to 4.0 and the whole sign-off run only at a release.
CI_JOBS ?= 3

ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target --no-print-directory ci-layout ci-function ci-tests

.PHONY: ci-layout ci-function ci-tests ci-placed ci-final
.NOTPARALLEL: ci-tests

ci-tests: test-model unit-benches four-state bench-lanes signoff-bench

# The RTL, bench, mutants and coverage on four cores
ci-function: $(RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) -j 4 --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/function

# The placed design's checks run in their own make, since scan-shift looks for the final DEF when
# make reads this file
ci-layout:
	$(MAKE) place
	$(MAKE) ci-placed
	$(MAKE) final
	$(MAKE) ci-final

ci-placed: check-floorplan signoff-early

ci-final: $(PNR_DIR)/chains.txt $(RTL_FILES)
	$(MAKE) gds scan-shift handoff check-layout equivalence spare-spacing

signoff-bench: $(RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# make signoff signs the mainline's current release, 4.1: its build, the whole sign-off and the
# project's own checks. Each earlier release has a target of its own (release-4.0-signoff, release-3.2-signoff,
# release-3.1-signoff, release-3.0-signoff, release-signoff for 2.0, 1.0 and 1.1), and release-signoff-all runs them
# all. Any failure fails the target. A release runs it twice: SIGNOFF_FLAGS=--record writes the
# figures, and SIGNOFF_FLAGS=--release then compares with them (the command takes the two flags
# only in separate runs).
SIGNOFF_FLAGS ?=
# A whole run at the command's default of one job a core ran out of the machine's 47 GB. Six jobs
# peaked at 46,410 MiB in release 4.1's record run, and its --release run at six jobs ran out of
# memory in the DRC, LVS and routing checks, so --release runs with four (SIGNOFF_JOBS=4)
SIGNOFF_JOBS ?= 6

# Release 4.0's final layout is the start of the frozen check and its views the reference of the
# view comparison, so its tree is built beside release 4.1
signoff:
	$(MAKE) -j 2 gds release-4.0
	$(MAKE) signoff-layout

.PHONY: release-signoff-all
release-signoff-all:
	status=0; \
	$(MAKE) signoff || status=1; \
	$(MAKE) release-4.0-signoff || status=1; \
	$(MAKE) release-3.2-signoff || status=1; \
	$(MAKE) release-3.1-signoff || status=1; \
	$(MAKE) release-3.0-signoff || status=1; \
	$(MAKE) release-signoff || status=1; \
	exit $$status

signoff-layout: gds synth
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	$(MAKE) -k check-floorplan check-layout four-state scan-shift correlation library-revision handoff compare-views \
	  idle-power spare-spacing || status=1; \
	exit $$status

# Small copies of the placed and the final layout for the README
doc/layout.png: $(PICTURE) scripts/shrink_png.py
	$(PYTHON) scripts/shrink_png.py $< $@ --factor 3

FINAL_PICTURE := $(PNR_DIR)/final.png

$(FINAL_PICTURE): $(PNR_DIR)/final.def flow/picture.tcl
	DEF=$< IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl \
	  > $(PNR_DIR)/picture_final.log 2>&1 || { tail -n 20 $(PNR_DIR)/picture_final.log; exit 1; }

doc/layout_final.png: $(FINAL_PICTURE) scripts/shrink_png.py
	$(PYTHON) scripts/shrink_png.py $< $@ --factor 3

# =============================================================================
# SCAN SHIFT AND FOUR-STATE CHECKS
# =============================================================================
# Neither target names a layout file as a prerequisite, so neither reruns a layout stage. The
# scan shift takes the final DEF once it exists and the placed DEF before that.

.PHONY: scan-shift four-state

SCAN_DEF ?= $(firstword $(wildcard $(PNR_DIR)/final.def) $(PNR_DIR)/3_place.def)

scan-shift:
	$(PYTHON) scripts/scan_shift.py --def $(SCAN_DEF) --chains $(PNR_DIR)/chains.txt \
	  --setup $(TECH_SETUP) --work $(WORK)/scan

four-state: $(RTL_FILES)
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' scripts/four_state.sh --rtl $(dir $(firstword $(RTL_FILES))) \
	  --work $(WORK)/four_state

# =============================================================================
# CORRELATION AND STAGE MARGINS
# =============================================================================
# The estimate against extraction on the 2,000 worst setup paths, and each stage's setup WNS
# from its log against its margin. The logs must be those that wrote CORRELATION_DEF. The routed
# slack is the lower of the router's extraction and sign-off's parasitics of the same DEF, so a
# sign-off run of the layout (signoff-layout, or --only timing) must come first.

.PHONY: correlation

CORRELATION_DEF ?= $(PNR_DIR)/final.def
CORRELATION_SPEF ?= $(SIGNOFF_OUT)/$(TOP)/parasitics/slow_1p08V_125C.spef
# Sign-off reads the platform's copy of the cell library, an older revision than the kit's that
# the flow reads, so its parasitics are timed with that copy
CORRELATION_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(LIBERTY_SLOW))

CORRELATION_LOGS ?= $(PNR_DIR)

correlation: $(CORRELATION_LOGS)
	$(PYTHON) scripts/correlation.py --def $(CORRELATION_DEF) --logs $(CORRELATION_LOGS) --tech-setup $(TECH_SETUP) \
	  --sdc $(SDC) --signoff-spef $(CORRELATION_SPEF) --signoff-liberty $(CORRELATION_LIBERTY) \
	  --work $(WORK)/correlation

# =============================================================================
# CELL LIBRARY REVISIONS
# =============================================================================
# Sign-off's parasitics of the routed layout timed with the kit's cell library and with the
# platform's older copy, which sign-off reads, at the slow and fast corners in both modes. Any
# negative setup or hold slack fails. A sign-off run of the layout must come first.

.PHONY: library-revision

LIBRARY_REVISION_DIR := $(WORK)/library_revision
LIBRARY_REVISION_SPEF := $(SIGNOFF_OUT)/$(TOP)/parasitics

library-revision: $(PNR_DIR)/6_final.v
	mkdir -p $(LIBRARY_REVISION_DIR)
	$(PYTHON) scripts/library_revision.py --netlist $< --slow-spef $(LIBRARY_REVISION_SPEF)/slow_1p08V_125C.spef \
	  --fast-spef $(LIBRARY_REVISION_SPEF)/fast_1p32V_m40C.spef --top $(TOP) \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --tech-setup $(TECH_SETUP) \
	  --cell-library $(dir $(firstword $(LIBERTY_SLOW))) $(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	  --out $(LIBRARY_REVISION_DIR) --threads 4 | tee $(LIBRARY_REVISION_DIR)/summary.txt

# =============================================================================
# SUPPLY FEED POINTS
# =============================================================================
# The [power] table of the sign-off configuration, from the routed straps and the chip grid
# that the plan assumes. Paste the output over the table when the straps move.

.PHONY: power-sources

power-sources: $(PNR_DIR)/final.def
	$(PYTHON) scripts/power_sources.py --def $<

# =============================================================================
# STATIC IR DROP
# =============================================================================
# OpenROAD's own drop analysis of the final DEF at the chip's landings, with the workload's
# activity that the last sign-off run wrote. It agrees with sign-off's figure within 1%.

.PHONY: ir-drop

IR_DIR := build/ir_drop
IR_ACTIVITY ?= $(SIGNOFF_OUT)/$(TOP)/activity/activity.tcl
IR_SUPPLY := 1.2

ir-drop: $(PNR_DIR)/final.def
	@mkdir -p $(IR_DIR)
	$(PYTHON) scripts/power_sources.py --def $< --vsrc $(IR_DIR)/sources --supply $(IR_SUPPLY)
	IR_DESIGN=$< IR_CORNER=typical IR_SUPPLY=$(IR_SUPPLY) IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_SOURCES=$(IR_DIR)/sources IR_DIR=$(IR_DIR) openroad -threads 4 -no_init -no_splash -exit \
	  -log $(IR_DIR)/ir_drop.log flow/ir_drop.tcl > /dev/null || { tail -n 20 $(IR_DIR)/ir_drop.log; exit 1; }
	@grep '^IR DROP' $(IR_DIR)/ir_drop.log

# =============================================================================
# POWER
# =============================================================================
# The workload's power and the idle power of a layout, each from a run of its own netlist: the
# locked bench's workload run, and the project's idle bench (a CONFIG, then both clocks running
# with no step). A trial after the clock tree takes the placement estimate of the wires
# (POWER_STAGE=4_cts). Idle power above the bar fails.

.PHONY: power idle-power

POWER_STAGE ?= 6_final
POWER_DIR := $(WORK)/power/$(POWER_STAGE)
POWER_NETLIST := $(PNR_DIR)/$(POWER_STAGE).v
IDLE_BAR_MW := 12
ifeq ($(POWER_STAGE),6_final)
POWER_DEF := $(PNR_DIR)/final.def
POWER_SPEF := $(HANDOFF_DIR)/$(TOP).spef
POWER_INPUTS := $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF)
else
POWER_DEF := $(PNR_DIR)/$(POWER_STAGE).def
POWER_SPEF := estimate
POWER_INPUTS := $(POWER_NETLIST) $(POWER_DEF)

$(PNR_DIR)/$(POWER_STAGE).v: $(PNR_DIR)/$(POWER_STAGE).odb flow/netlist.tcl
	NETLIST_STAGE=$(POWER_STAGE) $(call RUN_STAGE,netlist)
endif

power: $(POWER_INPUTS)
	ACTIVITY_SIM='$(ACTIVITY_SIM)' $(PYTHON) scripts/netlist_activity.py $(POWER_NETLIST) --work $(POWER_DIR)/workload
	TECH_SETUP=$(TECH_SETUP) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	  POWER_ACTIVITY=$(POWER_DIR)/workload/activity.saif POWER_SAIF_SCOPE=$(TOP) \
	  POWER_OUT=$(POWER_DIR)/workload/instances.tsv openroad -threads 4 -no_init -no_splash -exit \
	  -log $(POWER_DIR)/power.log flow/power.tcl > /dev/null || { tail -n 20 $(POWER_DIR)/power.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --power $(POWER_DIR)/workload/instances.tsv \
	  --activity $(POWER_DIR)/workload/activity.saif --saif-scope $(TOP) --def $(POWER_DEF) \
	  > $(POWER_DIR)/breakdown.md
	@grep '^POWER total' $(POWER_DIR)/power.log

idle-power: $(POWER_INPUTS)
	ACTIVITY_SIM='$(ACTIVITY_SIM)' $(PYTHON) scripts/idle_power.py $(POWER_NETLIST) --def $(POWER_DEF) \
	  --spef $(POWER_SPEF) --bar-mw $(IDLE_BAR_MW) --setup $(TECH_SETUP) --work $(POWER_DIR)/idle

# =============================================================================
# LAYOUT CHECKS
# =============================================================================
# Constraints, macros, supplies, routes, router DRC and extracted slack of the final layout. A
# miss fails the target unless signoff/pending lists it as layout_ITEM.

.PHONY: check-layout

check-layout: $(PNR_DIR)/6_final.odb
	@rm -f $(PNR_DIR)/check_layout.log
	$(call RUN_STAGE,check_layout) > /dev/null || { tail -n 20 $(PNR_DIR)/check_layout.log; exit 1; }
	$(PYTHON) scripts/check_layout.py --log $(PNR_DIR)/check_layout.log --pending signoff/pending

# =============================================================================
# SPARE CELLS
# =============================================================================
# Spares are found by their connections. Every logic cell must have a spare of each type within
# the plan's distance (Manhattan, between cell centres). The map in doc/ is made from the final layout of the mainline.

.PHONY: spare-spacing spare-map

SPARE_LIMIT_UM := 300
# Room for two fixes of release 1.1's size within the span of its flag wires
SPARE_ROOM := --room-um 750 --room-flops 14 --room-gates 60

spare-spacing: $(PNR_DIR)/final.def
	$(PYTHON) scripts/spare_spacing.py --def $< --setup $(TECH_SETUP) --limit-um $(SPARE_LIMIT_UM) $(SPARE_ROOM)

spare-map: $(PNR_DIR)/final.def
	$(PYTHON) scripts/spare_map.py --def $< --setup $(TECH_SETUP) --out doc/spare_map.tsv

# =============================================================================
# RELEASE 4.0
# =============================================================================
# Rebuilt from the whole tree of the last commit before the mainline took release 4.1's repairs
# (make gds there, build/pnr), and its final DEF must equal the signed one byte for byte. Its
# sign-off builds release 3.2 inside that tree, as its own make does.

.PHONY: release-4.0-tree release-4.0 release-4.0-signoff

RELEASE_4_0_COMMIT := e1bcff7c31817f29980b296b767be7aac2149d4d
RELEASE_4_0_DIR := build/release_4_0
RELEASE_4_0_DEF := 5df2c30e440fa90b85bb663d051b09ac912aaccf20fc8f028e807cfa56be9aee
RELEASE_4_0_MAKE := GIT_DIR=$(abspath .git) env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(RELEASE_4_0_DIR)

release-4.0-tree:
	scripts/released_tree.sh $(RELEASE_4_0_COMMIT) $(RELEASE_4_0_DIR)
	@mkdir -p $(RELEASE_4_0_DIR)/build

release-4.0: release-4.0-tree
	$(RELEASE_4_0_MAKE) gds
	echo "$(RELEASE_4_0_DEF)  $(RELEASE_4_0_DIR)/build/pnr/final.def" | sha256sum --check

release-4.0-signoff: release-4.0
	$(RELEASE_4_0_MAKE) signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# =============================================================================
# RELEASES 3.0 TO 3.2
# =============================================================================
# All three are rebuilt from the whole tree of the last commit before the mainline took release
# 3.2's function. In that tree release 3.0 is make gds (build/pnr), release 3.1 make SPARES=1 gds
# (build/spare) and release 3.2 make LEVEL=1 gds (build/level), and each final DEF must equal the
# signed one byte for byte. Their sign-offs, the metal-only ECO trial and the antenna trial run in
# that tree too. Its release 3.0 sign-off starts from release 2.0, whose make reaches into this
# clone's history.

.PHONY: release-3-tree release-3.0 release-3.1 release-3.2 release-3.0-signoff release-3.1-signoff release-3.2-signoff

RELEASE_3_COMMIT := ae6f41d6ef6747d814d8e11209a9a0a8fd262951
RELEASE_3_DIR := build/release_3
# The tree's make gets none of this make's command-line variables, so that a WORK or LEVEL given
# here cannot point it at other folders
RELEASE_3_MAKE := GIT_DIR=$(abspath .git) env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(RELEASE_3_DIR)
RELEASE_3_0_DEF := 2facae22868b18c005ffff5708532680228744e8557e5127532938e5da99038a
RELEASE_3_1_DEF := 4570ea097580bf704a0ed2b44290e0e8c5292d1fb34759f414c499c7ad6b6e9b
RELEASE_3_2_DEF := df69beb3a182b9e891e30bb3d8d0cae2bb79bf1d66acfafdbe9249d4f030a442

release-3-tree:
	scripts/released_tree.sh $(RELEASE_3_COMMIT) $(RELEASE_3_DIR)
	@mkdir -p $(RELEASE_3_DIR)/build

release-3.0: release-3-tree
	$(RELEASE_3_MAKE) gds
	echo "$(RELEASE_3_0_DEF)  $(RELEASE_3_DIR)/build/pnr/final.def" | sha256sum --check

release-3.1: release-3-tree
	$(RELEASE_3_MAKE) SPARES=1 gds
	echo "$(RELEASE_3_1_DEF)  $(RELEASE_3_DIR)/build/spare/pnr/final.def" | sha256sum --check

release-3.2: release-3-tree
	$(RELEASE_3_MAKE) LEVEL=1 gds
	echo "$(RELEASE_3_2_DEF)  $(RELEASE_3_DIR)/build/level/pnr/final.def" | sha256sum --check

release-3.2-signoff: release-3.2
	$(RELEASE_3_MAKE) signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

release-3.1-signoff: release-3.1
	$(RELEASE_3_MAKE) release-3.1-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

release-3.0-signoff: release-3.0
	$(RELEASE_3_MAKE) release-3.0-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# =============================================================================
# RELEASES 1.0 AND 1.1
# =============================================================================
# Both are rebuilt from the whole tree of one commit, the last before the mainline took the
# function of release 1.1, since flow, set-up, constraints and tools change after it. In that
# tree release 1.0 is make gds (build/pnr) and release 1.1 make eco-gds (build/eco), and each
# final DEF must equal the signed one byte for byte.

.PHONY: released-tree release-1.0 release-1.1 release-signoff

RELEASED_COMMIT := 90cf8552dfed2031750cda10aa1aeb7673cde5f2
RELEASED_DIR := build/released
RELEASE_1_0_DEF := 39282d083ee9e3676308802de54cb62aeea57108fc04754000bed8d4094c4350
RELEASE_1_1_DEF := 5c0335eecd9f322f53f5f3f4d029cb20e46c8ec1ba24fe696a8e390a94610bcf

released-tree:
	scripts/released_tree.sh $(RELEASED_COMMIT) $(RELEASED_DIR)
	@mkdir -p $(RELEASED_DIR)/build

release-1.0: released-tree
	$(MAKE) -C $(RELEASED_DIR) gds
	echo "$(RELEASE_1_0_DEF)  $(RELEASED_DIR)/build/pnr/final.def" | sha256sum --check

release-1.1: released-tree
	$(MAKE) -C $(RELEASED_DIR) eco-gds
	echo "$(RELEASE_1_1_DEF)  $(RELEASED_DIR)/build/eco/pnr/final.def" | sha256sum --check

# =============================================================================
# RELEASE 2.0
# =============================================================================
# Rebuilt from the whole tree of the last commit before the mainline changed for release 3.0,
# into a build folder of its own (make gds there), and its final DEF must equal the signed one
# byte for byte. Its own [frozen] start is release 1.0's final layout, which a tree written
# without history cannot rebuild: the mainline's rebuild of release 1.0 stands in at the path
# that tree names, and the tree's make finds the commit of release 1.0 through this clone's history.

.PHONY: release-2.0-tree release-2.0 release-2.0-signoff

RELEASE_2_0_COMMIT := eec0d4486abd2a8776745891a723e3f1f69da707
RELEASE_2_0_DIR := build/release_2_0
RELEASE_2_0_DEF := ade0a431f9ee11fadfab5097820037752c831cf846e8854ea1707fe87572dd18
RELEASE_2_0_MAKE := GIT_DIR=$(abspath .git) $(MAKE) -C $(RELEASE_2_0_DIR)

release-2.0-tree:
	scripts/released_tree.sh $(RELEASE_2_0_COMMIT) $(RELEASE_2_0_DIR)
	@mkdir -p $(RELEASE_2_0_DIR)/build
	ln -sfn ../../released $(RELEASE_2_0_DIR)/build/released

release-2.0: release-2.0-tree
	$(RELEASE_2_0_MAKE) gds
	echo "$(RELEASE_2_0_DEF)  $(RELEASE_2_0_DIR)/build/pnr/final.def" | sha256sum --check

# Release 2.0's sign-off and the project's checks, as its tree runs them (release 1.0 and 1.1
# first, which its frozen check and view comparison read)
release-2.0-signoff: release-2.0 release-1.0 release-1.1
	$(RELEASE_2_0_MAKE) signoff-layout SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# The views against release 4.0's: the same pins, every 4.0 arc and port timing within budget
REFERENCE_HANDOFF := $(RELEASE_4_0_DIR)/build/pnr/handoff
REFERENCE_VIEWS = $(MAKE) release-4.0 && $(RELEASE_4_0_MAKE) handoff
# Release 4.1's limits file only includes release 4.0's, where the port budgets stand
COMPARE_BUDGETS := --limits signoff/$(TOP)_4_0.limits.toml --limits signoff/$(TOP)_4_1.toml

.PHONY: compare-views
compare-views: handoff
	$(REFERENCE_VIEWS)
	status=0; \
	$(PYTHON) scripts/compare_views.py lef $(REFERENCE_HANDOFF)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef || status=1; \
	for view in $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS))); do \
	  echo "$$view:"; \
	  mode=$${view%_*}; \
	  $(PYTHON) scripts/compare_views.py lib $(COMPARE_BUDGETS) --mode $$mode \
	    $(REFERENCE_HANDOFF)/$(TOP)_$$view.lib $(HANDOFF_DIR)/$(TOP)_$$view.lib || status=1; \
	done; \
	exit $$status

# The sign-offs and the project's checks of each earlier release, as its tree runs them: 2.0,
# then 1.0 and 1.1
release-signoff: release-1.0 release-1.1
	status=0; \
	$(MAKE) release-2.0-signoff || status=1; \
	$(MAKE) -C $(RELEASED_DIR) signoff SIGNOFF_FLAGS='-j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)' || status=1; \
	exit $$status
