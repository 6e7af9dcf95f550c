# ECO stages on the routed base

ECO_PNR_DIR ?= build/eco/pnr
ECO_BASE_DIR ?= build/pnr
ECO_BASE_ODB ?= $(ECO_BASE_DIR)/6_final.odb
ECO_BASE_SPEF ?= $(ECO_BASE_DIR)/6_final.spef
ECO_BASE_CHAINS ?= $(firstword $(wildcard $(ECO_BASE_DIR)/5_scan_chains.txt) $(ECO_BASE_DIR)/scan_chains.txt)
ECO_NETLIST ?= build/eco/flow/results/crm/1_synth.v
ECO_SDC ?= constraints/crm_func.sdc
ECO_CHANGE_LIMIT ?= 300
ECO_THREADS ?= 8
ECO_TRIAL ?= 0
# Route the released nets alone with every other wire held (1), or every net again (0)
ECO_KEEP_WIRES ?= 0
OPENROAD ?= openroad
PYTHON_EXE ?= python3
ECO_PNR_SCRIPTS := eco/eco.tcl eco/eco_netlist.tcl eco/eco_wires.tcl eco/eco_route.tcl eco/eco_check.tcl eco/eco_leaves.tcl eco/eco_mend.tcl scripts/clock_report.tcl \
  $(addprefix flow/scripts/,settings.tcl settings_route.tcl load.tcl corners.tcl)

ECO_PNR_ENV = ECO_PNR_DIR=$(ECO_PNR_DIR) ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_SPEF=$(ECO_BASE_SPEF) ECO_BASE_CHAINS=$(ECO_BASE_CHAINS) \
  ECO_NETLIST=$(ECO_NETLIST) ECO_SDC=$(ECO_SDC) ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) ECO_TRIAL=$(ECO_TRIAL) ECO_KEEP_WIRES=$(ECO_KEEP_WIRES)
ECO_PNR_RUN = $(ECO_PNR_ENV) $(OPENROAD) -exit -no_splash -threads $(ECO_THREADS)

# Run one ECO stage, keep its log and show its own progress lines
# OpenROAD reads its main script a command at a time, so an edit to a stage's script during a
# run breaks that run (STA-0341). The stage is therefore sourced from a one-line script, and
# Tcl reads a sourced file whole.
define eco_pnr_stage
	@mkdir -p $(ECO_PNR_DIR)/logs
	@echo "eco-pnr: $(1)"
	@echo "source eco/$(1).tcl" > $(ECO_PNR_DIR)/logs/$(2).tcl
	@status=0; $(ECO_PNR_RUN) $(ECO_PNR_DIR)/logs/$(2).tcl > $(ECO_PNR_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	  grep -E '^[a-z_]+: ' $(ECO_PNR_DIR)/logs/$(2).log || true; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(ECO_PNR_DIR)/logs/$(2).log; exit $$status; fi
endef

.PHONY: eco-pnr eco-final eco-gds eco-layout eco-pnr-fault eco-trial

eco-pnr: $(ECO_PNR_DIR)/6_eco.odb
eco-final: $(ECO_PNR_DIR)/6_final.odb
eco-gds: $(ECO_PNR_DIR)/6_final.gds
eco-layout: $(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/6_final.gds

# Stage stamps
# Each stage hashes its inputs, the base's final database among them, so a new checkout of the
# same files keeps the ECO layout already under build/.
ECO_PNR_STAMPS := $(ECO_PNR_DIR)/stamps
eco_pnr_inputs = $(ECO_BASE_ODB) $(ECO_BASE_SPEF) $(ECO_BASE_CHAINS) $(ECO_NETLIST) $(ECO_SDC) $(ECO_PNR_SCRIPTS)
eco_pnr_settings := $(ECO_PNR_DIR) $(ECO_THREADS) $(ECO_CHANGE_LIMIT) $(ECO_KEEP_WIRES) $(FLOW_HOME)
eco_final_inputs := $(ECO_PNR_STAMPS)/eco_pnr.sha eco/eco_final.tcl scripts/loop_slack.tcl
eco_gds_inputs := $(ECO_PNR_STAMPS)/eco_final.sha scripts/gds_outline.py
eco_gds_settings = $(GDS_CELLS) $(GDS_LEFS)

$(ECO_PNR_STAMPS)/eco_pnr.sha: $(ECO_BASE_ODB) $(ECO_BASE_SPEF) $(ECO_BASE_CHAINS) $(ECO_NETLIST)
$(ECO_PNR_STAMPS)/eco_final.sha: $(ECO_PNR_STAMPS)/eco_pnr.sha
$(ECO_PNR_STAMPS)/eco_gds.sha: $(ECO_PNR_STAMPS)/eco_final.sha

# Edit, place, repair and route the changes
# The router's passes and its final count come from its own lines in the route sessions' logs.
# Every pass starts with a line "Start <n>th ... iteration", whatever tiles it routes.
$(ECO_PNR_DIR)/6_eco.odb: $(ECO_PNR_STAMPS)/eco_pnr.sha
	$(call eco_pnr_stage,eco,6_eco)
	@awk 'FNR == 1 { runs++ } \
	  /Start [0-9]+(st|nd|rd|th) [a-z ]+ iteration/ { passes++ } \
	  /Number of violations = / { count = $$NF; sub(/\.$$/, "", count) } \
	  END { if (!passes) { print "eco-pnr: no detailed routing pass in the route logs"; exit 1 } \
	    printf "eco-pnr: %d detailed routing passes in %d router runs, %s violations after the last\n", passes, runs, count }' \
	  $(ECO_PNR_DIR)/logs/6_eco_route_[0-9].log

# Edit and place only, and time the ECO's paths on the placement estimate
ECO_TRIAL_DIR := $(ECO_PNR_DIR)/trial

eco-trial: $(ECO_BASE_ODB) $(ECO_BASE_SPEF) $(ECO_BASE_CHAINS) $(ECO_NETLIST) $(ECO_SDC) $(ECO_PNR_SCRIPTS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-trial-run ECO_PNR_DIR=$(ECO_TRIAL_DIR) ECO_TRIAL=1

.PHONY: eco-trial-run
eco-trial-run:
	$(call eco_pnr_stage,eco,6_eco_trial)

# Fill, write the outputs and time them from extraction
$(ECO_PNR_DIR)/6_final.odb: $(ECO_PNR_STAMPS)/eco_final.sha | $(ECO_PNR_DIR)/6_eco.odb
	$(call eco_pnr_stage,eco_final,6_final)

$(ECO_PNR_DIR)/5_scan_chains.txt: $(ECO_PNR_DIR)/6_eco.odb
$(ECO_PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.v $(ECO_PNR_DIR)/6_final.spef: $(ECO_PNR_DIR)/6_final.odb

# Stream the GDS as the base does, with its own technology file beside the DEF
$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_STAMPS)/eco_gds.sha | $(ECO_PNR_DIR)/6_final.odb
	@echo "eco-pnr: gds"
	$(call stream_gds,$(ECO_PNR_DIR),$@)

# Show that the stage stops on a netlist master that the database lacks and on the change limit
ECO_FAULT_DIR := $(ECO_PNR_DIR)/faults

eco-pnr-fault: $(ECO_BASE_ODB) $(ECO_BASE_CHAINS) $(ECO_NETLIST) $(ECO_PNR_SCRIPTS)
	@mkdir -p $(ECO_FAULT_DIR)/master $(ECO_FAULT_DIR)/limit
	@echo "fault: the history flop of lane 0 has a master that the database lacks"
	@sed -E '/u_set_choice\.h\$$_/ s/^  DFFHQN[^ ]*/  DFFHQNx9_ASAP7_75t_L/' $(ECO_NETLIST) > $(ECO_FAULT_DIR)/master/1_synth.v
	@status=0; $(ECO_PNR_ENV) ECO_PNR_DIR=$(ECO_FAULT_DIR)/master ECO_NETLIST=$(ECO_FAULT_DIR)/master/1_synth.v \
	  $(OPENROAD) -exit -no_splash -threads $(ECO_THREADS) eco/eco.tcl > $(ECO_FAULT_DIR)/master/6_eco.log 2>&1 || status=$$?; \
	  grep -E '^eco: ERROR' $(ECO_FAULT_DIR)/master/6_eco.log || true; \
	  if [ $$status -eq 0 ] || ! grep -q 'DFFHQNx9_ASAP7_75t_L, which the database lacks' $(ECO_FAULT_DIR)/master/6_eco.log; then \
	    echo "fault: the stage did not stop on the missing master"; exit 1; fi
	@echo "fault: a change limit of one instance"
	@status=0; $(ECO_PNR_ENV) ECO_PNR_DIR=$(ECO_FAULT_DIR)/limit ECO_CHANGE_LIMIT=1 \
	  $(OPENROAD) -exit -no_splash -threads $(ECO_THREADS) eco/eco.tcl > $(ECO_FAULT_DIR)/limit/6_eco.log 2>&1 || status=$$?; \
	  grep -E '^eco: ERROR' $(ECO_FAULT_DIR)/limit/6_eco.log || true; \
	  if [ $$status -eq 0 ] || ! grep -q 'over the limit of 1$$' $(ECO_FAULT_DIR)/limit/6_eco.log; then \
	    echo "fault: the stage did not stop on the change limit"; exit 1; fi
	@echo "fault: the stage stopped on both broken inputs"

# Compare the clock arrival at every register with the base's, each on its own extraction
# Leaves that gained no flop keep their wires, so their registers may move only by coupling.
ECO_ARRIVALS_DIR := $(ECO_PNR_DIR)/arrivals

.PHONY: eco-arrivals
eco-arrivals: $(ECO_PNR_DIR)/6_final.odb $(ECO_BASE_ODB) $(ECO_BASE_SPEF) eco/eco_arrivals.tcl eco/eco_arrivals_compare.tcl
	@mkdir -p $(ECO_ARRIVALS_DIR)
	@echo "eco-arrivals: base"
	@ARRIVALS_ODB=$(ECO_BASE_ODB) ARRIVALS_SPEF=$(ECO_BASE_SPEF) ARRIVALS_OUT=$(ECO_ARRIVALS_DIR)/base.txt ECO_SDC=$(ECO_SDC) \
	  $(OPENROAD) -exit -no_splash -threads 4 eco/eco_arrivals.tcl > $(ECO_ARRIVALS_DIR)/base.log 2>&1 || \
	  { tail -n 20 $(ECO_ARRIVALS_DIR)/base.log; exit 1; }
	@echo "eco-arrivals: ECO layout"
	@ARRIVALS_ODB=$(ECO_PNR_DIR)/6_final.odb ARRIVALS_SPEF=$(ECO_PNR_DIR)/6_final.spef ARRIVALS_OUT=$(ECO_ARRIVALS_DIR)/eco.txt ECO_SDC=$(ECO_SDC) \
	  $(OPENROAD) -exit -no_splash -threads 4 eco/eco_arrivals.tcl > $(ECO_ARRIVALS_DIR)/eco.log 2>&1 || \
	  { tail -n 20 $(ECO_ARRIVALS_DIR)/eco.log; exit 1; }
	@ARRIVALS_BASE=$(ECO_ARRIVALS_DIR)/base.txt ARRIVALS_ECO=$(ECO_ARRIVALS_DIR)/eco.txt \
	  $(OPENROAD) -no_init -exit -no_splash eco/eco_arrivals_compare.tcl 2>&1 | tee $(ECO_ARRIVALS_DIR)/compare.txt
	@grep -q '^arrivals: unchanged leaves, largest move at fast' $(ECO_ARRIVALS_DIR)/compare.txt || \
	  { echo "eco-arrivals: no comparison made"; exit 1; }
