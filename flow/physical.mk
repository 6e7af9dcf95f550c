# Physical design through placement

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/flow/results/crm/1_synth.v
PNR_SDC ?= constraints/crm_func.sdc
PNR_THREADS ?= 8
PNR_SCRIPTS := flow/scripts
PNR_SETTINGS := $(PNR_SCRIPTS)/settings.tcl $(PNR_SCRIPTS)/load.tcl
OPENROAD ?= openroad

PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
PNR_RUN = $(PNR_ENV) $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS)

# Run one stage, keep its log and show its own progress lines
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(1)"
	@status=0; $(PNR_RUN) $(PNR_SCRIPTS)/$(1).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	  grep -E '^[a-z_]+: ' $(PNR_DIR)/logs/$(2).log || true; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(PNR_DIR)/logs/$(2).log; exit $$status; fi
endef

.PHONY: place pnr-floorplan pnr-macros pnr-pins pnr-pdn pnr-scan pnr-place pnr-picture check-floorplan check-floorplan-fault

# The placed database is also what the early sign-off run reads
PLACED_ODB := $(PNR_DIR)/4_place.odb
place: pnr-place

pnr-floorplan: $(PNR_DIR)/2_floorplan.odb
pnr-macros: $(PNR_DIR)/3_macros.odb
pnr-pins: $(PNR_DIR)/3_pins.odb
pnr-pdn: $(PNR_DIR)/3_pdn.odb
pnr-scan: $(PNR_DIR)/3_scan.odb
pnr-place: $(PNR_DIR)/4_place.odb
pnr-picture: $(PNR_DIR)/4_place.png

# Stage stamps
# Each stage hashes its scripts and the stamp of the stage before it, so a checkout whose files
# are unchanged in content reuses the databases already under build/.
pnr_floorplan_inputs := $(PNR_NETLIST) $(PNR_SCRIPTS)/floorplan.tcl $(PNR_SCRIPTS)/regions.tcl $(PNR_SETTINGS)
pnr_floorplan_settings := $(PNR_DIR) $(PNR_THREADS) $(FLOW_HOME)
pnr_macros_inputs := $(STAMP_DIR)/pnr_floorplan.sha $(PNR_SCRIPTS)/macros.tcl
pnr_pins_inputs := $(STAMP_DIR)/pnr_macros.sha $(PNR_SCRIPTS)/pins.tcl
pnr_pdn_inputs := $(STAMP_DIR)/pnr_pins.sha $(PNR_SCRIPTS)/pdn.tcl
pnr_scan_inputs := $(STAMP_DIR)/pnr_pdn.sha $(PNR_SCRIPTS)/scan_replace.tcl
pnr_place_inputs := $(STAMP_DIR)/pnr_scan.sha $(PNR_SCRIPTS)/place.tcl $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_SCRIPTS)/regions.tcl $(PNR_SDC)

$(STAMP_DIR)/pnr_floorplan.sha: $(PNR_NETLIST)
$(STAMP_DIR)/pnr_macros.sha: $(STAMP_DIR)/pnr_floorplan.sha
$(STAMP_DIR)/pnr_pins.sha: $(STAMP_DIR)/pnr_macros.sha
$(STAMP_DIR)/pnr_pdn.sha: $(STAMP_DIR)/pnr_pins.sha
$(STAMP_DIR)/pnr_scan.sha: $(STAMP_DIR)/pnr_pdn.sha
$(STAMP_DIR)/pnr_place.sha: $(STAMP_DIR)/pnr_scan.sha

# Stages
$(PNR_DIR)/2_floorplan.odb: $(STAMP_DIR)/pnr_floorplan.sha
	$(call pnr_stage,floorplan,2_floorplan)

$(PNR_DIR)/3_macros.odb: $(STAMP_DIR)/pnr_macros.sha | $(PNR_DIR)/2_floorplan.odb
	$(call pnr_stage,macros,3_macros)

$(PNR_DIR)/3_pins.odb: $(STAMP_DIR)/pnr_pins.sha | $(PNR_DIR)/3_macros.odb
	$(call pnr_stage,pins,3_pins)

$(PNR_DIR)/3_pdn.odb: $(STAMP_DIR)/pnr_pdn.sha | $(PNR_DIR)/3_pins.odb
	$(call pnr_stage,pdn,3_pdn)

$(PNR_DIR)/3_scan.odb: $(STAMP_DIR)/pnr_scan.sha | $(PNR_DIR)/3_pdn.odb
	$(call pnr_stage,scan_replace,3_scan)

$(PNR_DIR)/4_place.odb: $(STAMP_DIR)/pnr_place.sha | $(PNR_DIR)/3_scan.odb
	$(call pnr_stage,place,4_place)

$(PNR_DIR)/4_place.png: $(PNR_DIR)/4_place.odb $(PNR_SCRIPTS)/picture.tcl
	@PICTURE_DB=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash $(PNR_SCRIPTS)/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/picture.log; exit 1; }
	@grep '^picture: ' $(PNR_DIR)/logs/picture.log

# Run the floorplan check on a database and a settings file
FLOORPLAN_CHECK = CHECK_FLOORPLAN_DB=$(PNR_DIR)/3_scan.odb $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/4_place.odb $(PNR_DIR)/3_scan.odb
	@mkdir -p $(PNR_DIR)/logs
	@status=0; CHECK_DB=$(PNR_DIR)/4_place.odb CHECK_SETTINGS=$(PNR_SCRIPTS)/settings.tcl $(FLOORPLAN_CHECK) \
	  > $(PNR_DIR)/logs/check_floorplan.log 2>&1 || status=$$?; \
	  grep '^check_floorplan: ' $(PNR_DIR)/logs/check_floorplan.log || true; exit $$status

# Show that the check fails on an altered setting and on an altered database
check-floorplan-fault: $(PNR_DIR)/4_place.odb $(PNR_DIR)/3_scan.odb
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/faults
	@echo "fault: settings that let signals route up to M9"
	@status=0; CHECK_DB=$(PNR_DIR)/4_place.odb CHECK_SETTINGS=tests/cases/signal_layers_settings.tcl $(FLOORPLAN_CHECK) \
	  > $(PNR_DIR)/logs/fault_settings.log 2>&1 || status=$$?; \
	  grep -E '^check_floorplan: (FAIL|[0-9]+ passed)' $(PNR_DIR)/logs/fault_settings.log || true; \
	  if [ $$status -eq 0 ]; then echo "fault: the check passed the altered settings"; exit 1; fi
	@echo "fault: a placed database with a short table moved into the notch and turned by 90 degrees"
	@FAULT_IN=$(PNR_DIR)/4_place.odb FAULT_OUT=$(PNR_DIR)/faults/macro_in_notch.odb \
	  $(OPENROAD) -exit -no_splash tests/cases/macro_in_notch.tcl > $(PNR_DIR)/logs/fault_database.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/fault_database.log; exit 1; }
	@status=0; CHECK_DB=$(PNR_DIR)/faults/macro_in_notch.odb CHECK_SETTINGS=$(PNR_SCRIPTS)/settings.tcl $(FLOORPLAN_CHECK) \
	  > $(PNR_DIR)/logs/fault_database_check.log 2>&1 || status=$$?; \
	  grep -E '^check_floorplan: (FAIL|[0-9]+ passed)' $(PNR_DIR)/logs/fault_database_check.log || true; \
	  if [ $$status -eq 0 ]; then echo "fault: the check passed the altered database"; exit 1; fi
	@echo "fault: the check failed on both altered inputs"
