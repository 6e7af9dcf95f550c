# Hand-off views and layout measurements

VIEWS_ODB ?= build/pnr/6_final.odb
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_STAMP_DIR ?= $(STAMP_DIR)
CHECK_SYNTH_ODB ?= $(SYNTH_ODB)
VIEWS_SCRIPTS := flow/scripts
VIEWS_COMMON := $(VIEWS_SCRIPTS)/views_load.tcl $(VIEWS_SCRIPTS)/settings.tcl $(VIEWS_SCRIPTS)/load.tcl
VIEWS_MEAN_ARRIVAL := /opt/signoff/sdc.tcl
OPENROAD ?= openroad

VIEWS_LIBERTY := $(foreach corner,SS TT FF,$(VIEWS_DIR)/crm_$(corner).lib)
VIEWS_SDC := $(foreach mode,func shift,$(VIEWS_DIR)/crm_$(mode).sdc)
VIEWS_ALL := $(VIEWS_DIR)/crm.lef $(VIEWS_DIR)/crm.v $(VIEWS_DIR)/crm.spef $(VIEWS_LIBERTY) $(VIEWS_SDC)

VIEWS_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_RUN = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD)

.PHONY: views views-lef views-netlist views-spef views-liberty views-sdc views-lef-fault
.PHONY: check-vt check-vt-fault check-utilization check-utilization-fault

views: $(VIEWS_ALL)
views-lef: $(VIEWS_DIR)/crm.lef
views-netlist: $(VIEWS_DIR)/crm.v
views-spef: $(VIEWS_DIR)/crm.spef
views-liberty: $(VIEWS_LIBERTY)
views-sdc: $(VIEWS_SDC)

# Build the views one session at a time, so that no more than VIEWS_THREADS threads run
.NOTPARALLEL: views views-liberty views-sdc

# Run one view script, keep its log and show its own progress lines
define views_step
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(2)"
	@status=0; $(3) $(VIEWS_RUN) $(VIEWS_SCRIPTS)/$(1).tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	  grep -E '^[a-z_]+: ' $(VIEWS_DIR)/logs/$(2).log || true; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit $$status; fi
endef

# View stamps
# Each view hashes the database, its scripts and the constraints it reads. The Liberty and SDC views
# also hash the SPEF's stamp, because they read the SPEF.
views_lef_inputs := $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_lef.tcl $(VIEWS_SCRIPTS)/views_lef_check.tcl $(VIEWS_COMMON)
views_lef_settings := $(VIEWS_DIR) $(FLOW_HOME)
views_netlist_inputs := $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_netlist.tcl $(VIEWS_COMMON)
views_netlist_settings := $(VIEWS_DIR)
views_spef_inputs := $(VIEWS_ODB) $(VIEWS_SCRIPTS)/views_spef.tcl $(VIEWS_COMMON) $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
views_spef_settings := $(VIEWS_DIR) $(FLOW_HOME)
views_liberty_inputs := $(VIEWS_STAMP_DIR)/views_spef.sha $(VIEWS_SCRIPTS)/views_liberty.tcl $(VIEWS_COMMON) \
  constraints/crm_func.sdc $(VIEWS_MEAN_ARRIVAL)
views_liberty_settings := $(VIEWS_DIR) $(FLOW_HOME)
views_sdc_func_inputs := $(VIEWS_STAMP_DIR)/views_spef.sha $(VIEWS_SCRIPTS)/views_sdc.tcl $(VIEWS_COMMON) \
  constraints/crm_func.sdc $(VIEWS_MEAN_ARRIVAL)
views_sdc_func_settings := $(VIEWS_DIR) $(FLOW_HOME)
views_sdc_shift_inputs := $(VIEWS_STAMP_DIR)/views_spef.sha $(VIEWS_SCRIPTS)/views_sdc.tcl $(VIEWS_COMMON) \
  constraints/crm_shift.sdc $(VIEWS_MEAN_ARRIVAL)
views_sdc_shift_settings := $(VIEWS_DIR) $(FLOW_HOME)

$(VIEWS_STAMP_DIR)/views_lef.sha $(VIEWS_STAMP_DIR)/views_netlist.sha $(VIEWS_STAMP_DIR)/views_spef.sha: $(VIEWS_ODB)
$(VIEWS_STAMP_DIR)/views_liberty.sha $(VIEWS_STAMP_DIR)/views_sdc_func.sha $(VIEWS_STAMP_DIR)/views_sdc_shift.sha: $(VIEWS_STAMP_DIR)/views_spef.sha

# Views
$(VIEWS_DIR)/crm.lef: $(VIEWS_STAMP_DIR)/views_lef.sha
	$(call views_step,views_lef,lef)
	$(call views_step,views_lef_check,lef_check)

$(VIEWS_DIR)/crm.v: $(VIEWS_STAMP_DIR)/views_netlist.sha
	$(call views_step,views_netlist,netlist)

$(VIEWS_DIR)/crm.spef: $(VIEWS_STAMP_DIR)/views_spef.sha
	$(call views_step,views_spef,spef)

$(VIEWS_LIBERTY): $(VIEWS_DIR)/crm_%.lib: $(VIEWS_STAMP_DIR)/views_liberty.sha | $(VIEWS_DIR)/crm.spef
	$(call views_step,views_liberty,liberty_$*,VIEWS_CORNER=$*)

$(VIEWS_SDC): $(VIEWS_DIR)/crm_%.sdc: $(VIEWS_STAMP_DIR)/views_sdc_%.sha | $(VIEWS_DIR)/crm.spef
	$(call views_step,views_sdc,sdc_$*,VIEWS_MODE=$*)

# Run a check on a database
# $(1) is the script, $(2) the log and $(3) its environment.
define views_check
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; $(3) $(VIEWS_OPENROAD) scripts/$(1).tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	  grep '^$(1): ' $(VIEWS_DIR)/logs/$(2).log || true; \
	  if [ $$status -ne 0 ]; then grep -q '^$(1): ' $(VIEWS_DIR)/logs/$(2).log || tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit $$status; fi
endef

# Build a broken input with a script in tests/cases
# $(1) is the script, $(2) the input and $(3) the output.
define views_fault_input
	@mkdir -p $(VIEWS_DIR)/logs $(dir $(3))
	@FAULT_IN=$(2) FAULT_OUT=$(3) $(VIEWS_OPENROAD) tests/cases/$(1).tcl > $(VIEWS_DIR)/logs/$(1).log 2>&1 || \
	  { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }
	@grep '^fault: ' $(VIEWS_DIR)/logs/$(1).log
endef

# Run a check on a broken input, and pass only if it fails with the expected message
# $(1) is the script path, $(2) the log, $(3) the environment and $(4) the start of the expected FAIL line.
define views_fault_check
	@status=0; $(3) $(VIEWS_OPENROAD) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	  name=$$(basename $(1) .tcl); \
	  grep -E "^$$name: (FAIL|PASS)" $(VIEWS_DIR)/logs/$(2).log || true; \
	  if [ $$status -eq 0 ]; then echo "fault: $$name passed the broken input"; exit 1; fi; \
	  if ! grep -Eq "^$$name: FAIL $(4)" $(VIEWS_DIR)/logs/$(2).log; then \
	    tail -n 20 $(VIEWS_DIR)/logs/$(2).log; echo "fault: $$name failed for another reason"; exit 1; fi
endef

# Vt mix
check-vt: $(VIEWS_ODB)
	$(call views_check,check_vt,check_vt,CHECK_DB=$(VIEWS_ODB))

check-vt-fault: $(VIEWS_ODB)
	@echo "fault: a copy with cells swapped to SLVT until they are a third of the logic"
	$(call views_fault_input,vt_slvt_swap,$(VIEWS_ODB),$(VIEWS_DIR)/faults/slvt_swap.odb)
	$(call views_fault_check,scripts/check_vt.tcl,fault_check_vt,CHECK_DB=$(VIEWS_DIR)/faults/slvt_swap.odb,SLVT is)
	@echo "fault: check_vt failed on the altered database"

# Utilization over the L
VIEWS_FAULT_CELL = CHECK_DB=$(VIEWS_DIR)/faults/cell_in_notch.odb CHECK_SYNTH_DB=$(CHECK_SYNTH_ODB)
VIEWS_FAULT_NOTCH = CHECK_DB=$(VIEWS_DIR)/faults/no_notch.odb CHECK_SYNTH_DB=$(CHECK_SYNTH_ODB)

check-utilization: $(VIEWS_ODB) $(CHECK_SYNTH_ODB)
	$(call views_check,check_utilization,check_utilization,CHECK_DB=$(VIEWS_ODB) CHECK_SYNTH_DB=$(CHECK_SYNTH_ODB))

check-utilization-fault: $(VIEWS_ODB) $(CHECK_SYNTH_ODB)
	@echo "fault: a copy with a buffer moved into the notch"
	$(call views_fault_input,utilization_cell_in_notch,$(VIEWS_ODB),$(VIEWS_DIR)/faults/cell_in_notch.odb)
	$(call views_fault_check,scripts/check_utilization.tcl,fault_check_utilization_cell,$(VIEWS_FAULT_CELL),instances in the notch)
	@echo "fault: a copy without the notch blockage"
	$(call views_fault_input,utilization_no_notch,$(VIEWS_ODB),$(VIEWS_DIR)/faults/no_notch.odb)
	$(call views_fault_check,scripts/check_utilization.tcl,fault_check_utilization_notch,$(VIEWS_FAULT_NOTCH),found 0 placement blockages)
	@echo "fault: check_utilization failed on both altered databases"

# Final layout files beside the database
OUTLINE_DIR = $(patsubst %/,%,$(dir $(VIEWS_ODB)))
OUTLINE_ARGS = --lef $(GDS_LEFS)

# Abstract read-back
# The abstract's outline and obstructions are held to the drawn shapes by check-outline, so its
# fault target runs that check on the uncut abstract.
views-lef-fault: $(OUTLINE_DIR)/6_final.gds
	@echo "fault: an abstract whose obstructions still cover the notch"
	$(call views_fault_input,views_uncut_abstract,$(VIEWS_ODB),$(VIEWS_DIR)/faults/lef/crm.lef)
	@status=0; $(PYTHON_EXE) scripts/check_outline.py --def $(OUTLINE_DIR)/6_final.def --abstract $(VIEWS_DIR)/faults/lef/crm.lef \
	  $(OUTLINE_ARGS) > $(VIEWS_DIR)/logs/fault_views_lef.log 2>&1 || status=$$?; \
	  grep '^check_outline: ' $(VIEWS_DIR)/logs/fault_views_lef.log || true; \
	  if [ $$status -eq 0 ]; then echo "fault: check_outline passed the uncut abstract"; exit 1; fi; \
	  grep -Eq '^check_outline: FAIL [1-9][0-9]* abstract shapes lie outside the L' $(VIEWS_DIR)/logs/fault_views_lef.log || \
	  { tail -n 20 $(VIEWS_DIR)/logs/fault_views_lef.log; echo "fault: check_outline failed for another reason"; exit 1; }
	@echo "fault: check_outline failed on the uncut abstract"

# Formatter pin order
# The table in the integration notes is generated from the final layout. check-pin-order
# fails when a layout's order differs from the committed table.
PIN_ORDER_DOC := doc/pin_order.rst

.PHONY: pin-order check-pin-order
pin-order: $(VIEWS_ODB)
	@PIN_ODB=$(VIEWS_ODB) PIN_RST=$(PIN_ORDER_DOC) $(OPENROAD) -exit -no_splash -threads 1 scripts/pin_order.tcl

check-pin-order: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR)
	@PIN_ODB=$(VIEWS_ODB) PIN_RST=$(VIEWS_DIR)/pin_order.rst $(OPENROAD) -exit -no_splash -threads 1 scripts/pin_order.tcl
	@diff -u $(PIN_ORDER_DOC) $(VIEWS_DIR)/pin_order.rst && echo "check-pin-order: $(VIEWS_ODB) has the pin order of $(PIN_ORDER_DOC)"

# Drawn shapes against the L
# The final DEF is read with every cell's LEF geometry, and the GDS with every cell's layout. The
# abstract is compared with the L and with the drawn metal.
define outline_check
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; $(PYTHON_EXE) scripts/check_outline.py $(1) $(OUTLINE_ARGS) > $(VIEWS_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	  grep '^check_outline: ' $(VIEWS_DIR)/logs/$(2).log || true; \
	  if [ $$status -ne 0 ]; then grep -q '^check_outline: FAIL' $(VIEWS_DIR)/logs/$(2).log || tail -n 20 $(VIEWS_DIR)/logs/$(2).log; exit $$status; fi
endef

.PHONY: check-outline check-outline-fault
check-outline: $(OUTLINE_DIR)/6_final.gds $(VIEWS_DIR)/crm.lef
	$(call outline_check,--def $(OUTLINE_DIR)/6_final.def --gds $(OUTLINE_DIR)/6_final.gds --abstract $(VIEWS_DIR)/crm.lef,check_outline)

check-outline-fault: $(OUTLINE_DIR)/6_final.gds $(VIEWS_DIR)/crm.lef
	@echo "fault: a copy with VSS rails on M1 and M2 centred on the notch's south edge, 9 nm into the notch"
	$(call views_fault_input,outline_rail_in_notch,$(VIEWS_ODB),$(VIEWS_DIR)/faults/rail_in_notch.def)
	@status=0; $(PYTHON_EXE) scripts/check_outline.py --def $(VIEWS_DIR)/faults/rail_in_notch.def --abstract $(VIEWS_DIR)/crm.lef \
	  $(OUTLINE_ARGS) > $(VIEWS_DIR)/logs/fault_check_outline.log 2>&1 || status=$$?; \
	  grep '^check_outline: ' $(VIEWS_DIR)/logs/fault_check_outline.log || true; \
	  if [ $$status -eq 0 ]; then echo "fault: check_outline passed the broken input"; exit 1; fi; \
	  grep -Eq '^check_outline: FAIL [1-9][0-9]* of [0-9]+ DEF shapes' $(VIEWS_DIR)/logs/fault_check_outline.log && \
	  grep -Eq '^check_outline: FAIL drawn metal shapes .*: M1 [1-9]' $(VIEWS_DIR)/logs/fault_check_outline.log || \
	  { tail -n 20 $(VIEWS_DIR)/logs/fault_check_outline.log; echo "fault: check_outline failed for another reason"; exit 1; }
	@echo "fault: check_outline failed on the altered layout"
