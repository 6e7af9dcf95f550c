# Physical design stages

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/flow/results/crm/1_synth.v
PNR_SDC ?= constraints/crm_func.sdc
PNR_THREADS ?= 8
PNR_SCRIPTS := flow/scripts
PNR_SETTINGS := $(PNR_SCRIPTS)/settings.tcl $(PNR_SCRIPTS)/load.tcl
PNR_LATE_SETTINGS := $(PNR_SCRIPTS)/settings_route.tcl $(PNR_SCRIPTS)/corners.tcl
OPENROAD ?= openroad
PYTHON_EXE ?= python3

PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC)
PNR_RUN = $(PNR_ENV) $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS)

# Run one stage, keep its log and show its own progress lines
# OpenROAD reads its main script a command at a time, and an edit of place.tcl during run 24
# broke that run. The stage is therefore sourced from a one-line script, since Tcl reads a
# sourced file whole.
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr: $(1)"
	@echo "source $(PNR_SCRIPTS)/$(1).tcl" > $(PNR_DIR)/logs/$(2).tcl
	@status=0; $(PNR_RUN) $(PNR_DIR)/logs/$(2).tcl > $(PNR_DIR)/logs/$(2).log 2>&1 || status=$$?; \
	  grep -E '^[a-z_]+: ' $(PNR_DIR)/logs/$(2).log || true; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(PNR_DIR)/logs/$(2).log; exit $$status; fi
endef

.PHONY: place pnr-floorplan pnr-macros pnr-pins pnr-pdn pnr-scan pnr-place pnr-cts pnr-grt pnr-route pnr-repair pnr-final pnr-gds pnr-picture pnr-pictures check-floorplan check-floorplan-fault

# The placed database is also what the early sign-off run reads
PLACED_ODB := $(PNR_DIR)/4_place.odb
place: pnr-place

pnr-floorplan: $(PNR_DIR)/2_floorplan.odb
pnr-macros: $(PNR_DIR)/3_macros.odb
pnr-pins: $(PNR_DIR)/3_pins.odb
pnr-pdn: $(PNR_DIR)/3_pdn.odb
pnr-scan: $(PNR_DIR)/3_scan.odb
pnr-place: $(PNR_DIR)/4_place.odb
pnr-cts: $(PNR_DIR)/5_cts.odb
pnr-grt: $(PNR_DIR)/5_grt.odb
pnr-route: $(PNR_DIR)/6_route.odb
pnr-repair: $(PNR_DIR)/6_repair.odb
pnr-final: $(PNR_DIR)/6_final.odb
pnr-gds: $(PNR_DIR)/6_final.gds
pnr-picture: $(PNR_DIR)/4_place.png
pnr-pictures: $(PNR_DIR)/6_final.png $(PNR_DIR)/5_grt_congestion.png

# Stage stamps
# Each stage hashes its scripts and the stamp of the stage before it, so a checkout whose files
# are unchanged in content reuses the databases already under build/.
pnr_floorplan_inputs := $(PNR_NETLIST) $(PNR_SCRIPTS)/floorplan.tcl $(PNR_SCRIPTS)/regions.tcl $(PNR_SETTINGS)
pnr_floorplan_settings := $(PNR_DIR) $(PNR_THREADS) $(FLOW_HOME)
pnr_macros_inputs := $(STAMP_DIR)/pnr_floorplan.sha $(PNR_SCRIPTS)/macros.tcl
pnr_pdn_inputs := $(STAMP_DIR)/pnr_macros.sha $(PNR_SCRIPTS)/pdn.tcl
pnr_pins_inputs := $(STAMP_DIR)/pnr_pdn.sha $(PNR_SCRIPTS)/pins.tcl
pnr_scan_inputs := $(STAMP_DIR)/pnr_pins.sha $(PNR_SCRIPTS)/scan_replace.tcl
pnr_place_inputs := $(STAMP_DIR)/pnr_scan.sha $(PNR_SCRIPTS)/place.tcl $(PNR_SCRIPTS)/scan_stitch.tcl $(PNR_SCRIPTS)/regions.tcl $(PNR_SDC)
pnr_cts_inputs := $(STAMP_DIR)/pnr_place.sha $(PNR_SCRIPTS)/cts.tcl scripts/clock_report.tcl $(PNR_LATE_SETTINGS)
pnr_grt_inputs := $(STAMP_DIR)/pnr_cts.sha $(PNR_SCRIPTS)/grt.tcl
pnr_route_inputs := $(STAMP_DIR)/pnr_grt.sha $(PNR_SCRIPTS)/route.tcl
pnr_repair_inputs := $(STAMP_DIR)/pnr_route.sha $(PNR_SCRIPTS)/extract.tcl $(PNR_SCRIPTS)/repair.tcl
pnr_final_inputs := $(STAMP_DIR)/pnr_repair.sha $(PNR_SCRIPTS)/final.tcl $(PNR_SCRIPTS)/final_swap.tcl scripts/loop_slack.tcl
pnr_gds_inputs := $(STAMP_DIR)/pnr_final.sha scripts/gds_outline.py
pnr_gds_settings = $(GDS_CELLS) $(GDS_LEFS)

$(STAMP_DIR)/pnr_floorplan.sha: $(PNR_NETLIST)
$(STAMP_DIR)/pnr_macros.sha: $(STAMP_DIR)/pnr_floorplan.sha
$(STAMP_DIR)/pnr_pdn.sha: $(STAMP_DIR)/pnr_macros.sha
$(STAMP_DIR)/pnr_pins.sha: $(STAMP_DIR)/pnr_pdn.sha
$(STAMP_DIR)/pnr_scan.sha: $(STAMP_DIR)/pnr_pins.sha
$(STAMP_DIR)/pnr_place.sha: $(STAMP_DIR)/pnr_scan.sha
$(STAMP_DIR)/pnr_cts.sha: $(STAMP_DIR)/pnr_place.sha
$(STAMP_DIR)/pnr_grt.sha: $(STAMP_DIR)/pnr_cts.sha
$(STAMP_DIR)/pnr_route.sha: $(STAMP_DIR)/pnr_grt.sha
$(STAMP_DIR)/pnr_repair.sha: $(STAMP_DIR)/pnr_route.sha
$(STAMP_DIR)/pnr_final.sha: $(STAMP_DIR)/pnr_repair.sha
$(STAMP_DIR)/pnr_gds.sha: $(STAMP_DIR)/pnr_final.sha

# Stages
$(PNR_DIR)/2_floorplan.odb: $(STAMP_DIR)/pnr_floorplan.sha
	$(call pnr_stage,floorplan,2_floorplan)

$(PNR_DIR)/3_macros.odb: $(STAMP_DIR)/pnr_macros.sha | $(PNR_DIR)/2_floorplan.odb
	$(call pnr_stage,macros,3_macros)

$(PNR_DIR)/3_pdn.odb: $(STAMP_DIR)/pnr_pdn.sha | $(PNR_DIR)/3_macros.odb
	$(call pnr_stage,pdn,3_pdn)

$(PNR_DIR)/3_pins.odb: $(STAMP_DIR)/pnr_pins.sha | $(PNR_DIR)/3_pdn.odb
	$(call pnr_stage,pins,3_pins)

$(PNR_DIR)/3_scan.odb: $(STAMP_DIR)/pnr_scan.sha | $(PNR_DIR)/3_pins.odb
	$(call pnr_stage,scan_replace,3_scan)

$(PNR_DIR)/4_place.odb: $(STAMP_DIR)/pnr_place.sha | $(PNR_DIR)/3_scan.odb
	$(call pnr_stage,place,4_place)

$(PNR_DIR)/5_cts.odb: $(STAMP_DIR)/pnr_cts.sha | $(PNR_DIR)/4_place.odb
	$(call pnr_stage,cts,5_cts)

$(PNR_DIR)/5_grt.odb: $(STAMP_DIR)/pnr_grt.sha | $(PNR_DIR)/5_cts.odb
	$(call pnr_stage,grt,5_grt)

$(PNR_DIR)/6_route.odb: $(STAMP_DIR)/pnr_route.sha | $(PNR_DIR)/5_grt.odb
	$(call pnr_stage,route,6_route)

$(PNR_DIR)/6_repair.odb: $(STAMP_DIR)/pnr_repair.sha | $(PNR_DIR)/6_route.odb
	$(call pnr_stage,extract,6_extract)
	$(call pnr_stage,repair,6_repair)

$(PNR_DIR)/6_final.odb: $(STAMP_DIR)/pnr_final.sha | $(PNR_DIR)/6_repair.odb
	$(call pnr_stage,final,6_final)

# Stream the GDS with the platform's layer map
# The generated technology file names the LEFs relative to the DEF's folder, so the DEF and
# the technology file stay together. The SRAM models have no layout and stay empty cells.
GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
GDS_CELLS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Leave the placement blockage and the regions out of the stream, and draw the boundary as the L,
# because the platform's settings put a rectangle over the notch on each of these layers.
define stream_gds
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(1) > $(1)/logs/6_gds.log 2>&1
	@sed -i -e 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' \
	  -e 's|<produce-regions>true<|<produce-regions>false<|' $(1)/klayout.lyt
	@grep -q '<produce-placement-blockages>false<' $(1)/klayout.lyt && grep -q '<produce-regions>false<' $(1)/klayout.lyt || \
	  { echo "gds: $(1)/klayout.lyt has no placement blockage or region setting to turn off"; exit 1; }
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=crm -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$(2) -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/6_gds.log 2>&1 || \
	  { rm -f $(2); tail -n 20 $(1)/logs/6_gds.log; exit 1; }
	@$(PYTHON_EXE) scripts/gds_outline.py --gds $(2) --def $(1)/6_final.def >> $(1)/logs/6_gds.log 2>&1 || \
	  { rm -f $(2); tail -n 20 $(1)/logs/6_gds.log; exit 1; }
	@grep -E 'ERROR|WARNING|^gds_outline: ' $(1)/logs/6_gds.log | sort | uniq -c | head -n 20 || true
	@ls -l $(2)
endef

$(PNR_DIR)/6_final.gds: $(STAMP_DIR)/pnr_gds.sha | $(PNR_DIR)/6_final.odb
	@echo "pnr: gds"
	$(call stream_gds,$(PNR_DIR),$@)

# Count the hold buffers of the final layout by path class
.PHONY: hold-classes
hold-classes: $(PNR_DIR)/6_final.odb
	@HOLD_ODB=$< $(OPENROAD) -exit -no_splash -threads 1 scripts/hold_classes.tcl > $(PNR_DIR)/logs/hold_classes.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/hold_classes.log; exit 1; }
	@grep '^hold_classes: ' $(PNR_DIR)/logs/hold_classes.log

# Show the clock figures that the final stage measured from extraction
.PHONY: clock-report
clock-report: $(PNR_DIR)/6_final.odb
	@grep '^clock_report: ' $(PNR_DIR)/logs/6_final.log || { echo "clock-report: no clock figures in $(PNR_DIR)/logs/6_final.log"; exit 1; }

# Draw the routed layout and the congestion map of the global route
$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.odb $(PNR_SCRIPTS)/picture.tcl
	@PICTURE_DB=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash $(PNR_SCRIPTS)/picture.tcl > $(PNR_DIR)/logs/picture_final.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/logs/picture_final.log; exit 1; }
	@grep '^picture: ' $(PNR_DIR)/logs/picture_final.log

$(PNR_DIR)/reports/5_grt_congestion.csv: $(PNR_DIR)/5_grt.odb $(PNR_SCRIPTS)/congestion.tcl
	@QT_QPA_PLATFORM=offscreen $(PNR_ENV) $(OPENROAD) -gui -exit -no_splash -threads $(PNR_THREADS) $(PNR_SCRIPTS)/congestion.tcl \
	  > $(PNR_DIR)/logs/congestion.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(PNR_DIR)/logs/congestion.log

$(PNR_DIR)/5_grt_congestion.png: $(PNR_DIR)/reports/5_grt_congestion.csv $(PNR_DIR)/5_grt.odb $(PNR_SCRIPTS)/picture.tcl
	@PICTURE_DB=$(PNR_DIR)/5_grt.odb PICTURE_HEATMAP=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash $(PNR_SCRIPTS)/picture.tcl \
	  > $(PNR_DIR)/logs/picture_congestion.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/picture_congestion.log; exit 1; }
	@grep '^picture: ' $(PNR_DIR)/logs/picture_congestion.log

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

# Show that the check fails on an altered setting, an altered database and an empty pending list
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
	@echo "fault: a pending list that still names lane 1's region share, which is met"
	@status=0; CHECK_DB=$(PNR_DIR)/4_place.odb CHECK_SETTINGS=$(PNR_SCRIPTS)/settings.tcl CHECK_PENDING=tests/cases/pending_met_share $(FLOORPLAN_CHECK) \
	  > $(PNR_DIR)/logs/fault_pending.log 2>&1 || status=$$?; \
	  grep -E '^check_floorplan: (FAIL|[0-9]+ passed)' $(PNR_DIR)/logs/fault_pending.log || true; \
	  if [ $$status -eq 0 ]; then echo "fault: the check passed with a met item on the pending list"; exit 1; fi
	@echo "fault: the check failed on all three altered inputs"
