# Commands of the team's tools. The Makefile calls these variables and names no tool itself.

# SYNTHESIS
# tools/synth.tcl takes its inputs from the environment set here
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIZE = SYNTH_TOP='$(TOP)' SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC='$(SYNTH_SDC)' SYNTH_DIR='$(SYNTH_DIR)' \
  TECH_SETUP='$(TECH_SETUP)' LIBERTY_SLOW='$(LIBERTY_SLOW)' TECH_LEF='$(TECH_LEF)' CELL_LEF='$(CELL_LEF)' \
  MACRO_LEFS='$(MACRO_LEFS)' \
  gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }

# LAYOUT STAGES
# $(call RUN_STAGE,floorplan) runs flow/floorplan.tcl in the router, with its log in $(PNR_DIR)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
RUN_STAGE = laypnr -threads 4 -no_init -no_splash -exit -log $(PNR_DIR)/$(1).log flow/$(1).tcl

# The routing stage sources this for the router's own repair on extracted wires
export ROUTED_REPAIR := tools/hooks/routed_repair.tcl

# The antenna trial routes the metal-only stage without the router's own antenna cure, so that a
# spare diode has to mend the net
ANTENNA_TRIAL_ROUTE := -skip_antennas

# EQUIVALENCE
comma := ,
space := $(subst ,, )
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one level below. The reference is the RTL in word-level cells and
# the macros are compared at their pins. Each removed output is taken off the reference by the
# reference writer and turned into a plain wire in the copy of the netlist.
# The synthesis stages are not given as hints, because on the routed netlist they made the run
# slower and larger and decided nothing.
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
define CHECK_EQUIVALENCE
rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SLOW)) $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) \
  --findings $(EQUIVALENCE_DIR)/in/ref.found -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 \
  || { tail -n 20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
for port in $(EQUIVALENCE_REMOVED_PORTS); do \
  sed -i -e "/^module /,/);/{s/^ *$$port,\$$//;s/, *$$port)/)/;s/\<$$port, *//}" \
    -e "s/^\( *\)output\( *\[[0-9:]*\]\)\{0,1\} $$port;\$$/\1wire\2 $$port;/" $(EQUIVALENCE_DIR)/in/net.v; \
done
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: [$(call yaml_list,$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [core_clk, fabric_clk]" \
  "control_rule: off" \
  "constants: {$(subst =,: ,$(call yaml_list,$(EQUIVALENCE_CONSTANTS)))}" \
  "report_json: 'report.json'" \
  "budget_wall_s: 1800" \
  "threads: 4" \
  > $(EQUIVALENCE_DIR)/job.yaml
cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
  || { tail -n 30 eqcheck.log; exit 1; }
grep -F 'Verdict:' $(EQUIVALENCE_DIR)/eqcheck.log
endef

# FOUR-STATE SIMULATION
# scripts/four_state.sh appends its file list. Registers start at X by default, which the check
# relies on, so no initial-value option is given.
FOUR_STATE_VERSION := $(shell poppy --version 2>/dev/null)
FOUR_STATE_SEED ?= 1
FOUR_STATE_SIM = poppy sim -nospecify --top four_state_tb --seed $(FOUR_STATE_SEED) -f

# ACTIVITY SIMULATION
# scripts/netlist_activity.py sets SIM_TOP, SIM_ACTIVITY and SIM_FROM (in ticks of 1 ps) and
# appends its file list and plusargs. The activity file is SAIF.
ACTIVITY_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1 \
  --top $$SIM_TOP --activity $$SIM_ACTIVITY --activity-from $$SIM_FROM -f
