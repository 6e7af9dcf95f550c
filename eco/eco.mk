# ECO revision

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/crm_set_choice.patch eco/crm_lane.patch eco/crm_model.patch eco/crm_tb.patch
ECO_INPUTS := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv constraints/*.sdc)) flow/config.mk
ECO_STAMP_DIR := $(ECO_DIR)/stamps

# Stamps of the ECO's stages
# As for the base, a stage is redone when the content of its inputs changes, not their dates.
eco_src_inputs := $(ECO_INPUTS) $(ECO_PATCHES) eco/crm_tb_history.svh
eco_synth_inputs := $(ECO_STAMP_DIR)/eco_src.sha flow/synth_report.tcl
eco_synth_settings = $(FLOW_HOME) $(ORFS_DONT_USE) $(NUM_CORES)

$(ECO_STAMP_DIR)/eco_synth.sha: $(ECO_STAMP_DIR)/eco_src.sha

# Patched copy of the frozen sources
# Every run starts from a fresh copy, so a patch that no longer applies stops the target.
.PHONY: eco-src
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_STAMP_DIR)/eco_src.sha
	@echo "eco-src: copying rtl, model, tb, constraints and flow/config.mk to $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow
	cp -r rtl model tb constraints $(ECO_SRC)/
	cp flow/config.mk $(ECO_SRC)/flow/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch; \
	done
	cp eco/crm_tb_history.svh $(ECO_SRC)/tb/
	@touch $@

# Testbench through sign-off
# CI leaves the mutants out to stay near its time budget; make signoff runs them.
ECO_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: eco-bench
eco-bench: eco-src
	@echo "eco-bench: sign-off checks $(ECO_CHECKS) on the ECO revision"
	signoff run signoff/crm_eco.toml --only $(ECO_CHECKS) --out $(ECO_DIR)/signoff_bench -j 4

# Synthesis of the patched RTL
# The copied flow/config.mk finds the RTL and constraints beside itself, in the patched copy.
ECO_FLOW := $(ECO_DIR)/flow
ECO_FLOW_RESULTS := $(ECO_FLOW)/results/crm
ECO_FLOW_REPORTS := $(ECO_FLOW)/reports/crm
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(CURDIR)/$(ECO_FLOW) \
  RESULTS_DIR=$(CURDIR)/$(ECO_FLOW_RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(ECO_FLOW_REPORTS) \
  LOG_DIR=$(CURDIR)/$(ECO_FLOW)/logs/crm \
  OBJECTS_DIR=$(CURDIR)/$(ECO_FLOW)/objects/crm \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(ORFS_DONT_USE)'

.PHONY: eco-synth
eco-synth: $(ECO_FLOW_RESULTS)/1_synth.v

$(ECO_FLOW_RESULTS)/1_synth.v: $(ECO_STAMP_DIR)/eco_synth.sha | $(ECO_SRC)/.patched
	@echo "eco-synth: Yosys through ORFS on $(ECO_SRC)/rtl"
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO_FLOW_RESULTS)/1_2_yosys.v $@
	@echo "eco-synth: cell count and area"
	SYNTH_ODB=$(ECO_FLOW_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit -threads 1 flow/synth_report.tcl \
	  | tee $(ECO_FLOW_REPORTS)/synth_area.txt

# Set-choice proof of the ECO revision
# The broken copies run first and must each end FAIL; a pass, an error or an undecided task
# stops the target.
ECO_PROOF := $(ECO_DIR)/proof
ECO_PROOF_SOURCES := eco/proof/crm_eco_cells.sv eco/proof/crm_set_choice_eco_direct.sv \
                     eco/proof/crm_set_choice_eco_miter.sv
ECO_FAULTS := stale_set kept_history strict_compare

.PHONY: eco-proof eco-proof-fault
eco-proof: $(ECO_PROOF)/passed
eco-proof-fault: $(ECO_PROOF)/faults_caught

$(ECO_PROOF)/faults_caught: $(ECO_SRC)/.patched eco/proof/crm_set_choice_eco_fault.sby $(ECO_PROOF_SOURCES) \
                            $(foreach fault,$(ECO_FAULTS),eco/proof/fault_$(fault).patch)
	@rm -f $@
	@for fault in $(ECO_FAULTS); do \
	  echo "eco-proof-fault: broken copy $$fault"; \
	  rm -rf $(ECO_PROOF)/fault/$$fault; \
	  mkdir -p $(ECO_PROOF)/fault/$$fault/rtl; \
	  cp $(ECO_SRC)/rtl/crm_set_choice.sv $(ECO_PROOF)/fault/$$fault/rtl/; \
	  patch -d $(ECO_PROOF)/fault/$$fault -p1 --batch --forward --no-backup-if-mismatch --quiet \
	    -i $(CURDIR)/eco/proof/fault_$$fault.patch; \
	done
	sby -f -j 3 --prefix $(ECO_PROOF)/crm_set_choice_eco_fault eco/proof/crm_set_choice_eco_fault.sby || true
	@caught=0; \
	for fault in $(ECO_FAULTS); do \
	  status=$$(cut -d ' ' -f 1 $(ECO_PROOF)/crm_set_choice_eco_fault_$$fault/status 2>/dev/null || echo MISSING); \
	  echo "eco-proof-fault: $$fault ended $$status"; \
	  if [ "$$status" = FAIL ]; then caught=$$((caught + 1)); fi; \
	done; \
	if [ $$caught -ne $(words $(ECO_FAULTS)) ]; then echo "eco-proof-fault: FAILED, a broken copy did not fail"; exit 1; fi; \
	echo "eco-proof-fault: every broken copy failed"
	@touch $@

$(ECO_PROOF)/passed: $(ECO_PROOF)/faults_caught eco/proof/crm_set_choice_eco.sby $(ECO_PROOF_SOURCES)
	@rm -f $@
	@echo "eco-proof: eco/proof/crm_set_choice_eco.sby, fifteen tasks"
	sby -f -j 4 --prefix $(ECO_PROOF)/crm_set_choice_eco eco/proof/crm_set_choice_eco.sby
	@touch $@

proof: eco-proof

# Size of the ECO logic
ECO_SIZE := $(ECO_DIR)/size
ECO_SIZE_VARIANTS := plain_carry_save limit_compare limit_carry_save indexed_select
ECO_SIZE_ENV = env FLOW_HOME=$(FLOW_HOME) 'SIZE_DONT_USE=$(ORFS_DONT_USE)' SIZE_TOP_RTL=eco/size/size_top.sv

.PHONY: eco-size
eco-size: $(ECO_SRC)/.patched
	@rm -rf $(ECO_SIZE)
	@mkdir -p $(ECO_SIZE)
	@echo "eco-size: base crm_set_choice"
	$(ECO_SIZE_ENV) SIZE_RTL=rtl/crm_set_choice.sv SIZE_OUT=$(ECO_SIZE)/base SIZE_SPLIT=0 SIZE_ECO=0 \
	  yosys -q -l $(ECO_SIZE)/base.log -c eco/size/size.tcl
	@echo "eco-size: patched crm_set_choice, whole and with the ECO logic apart"
	$(ECO_SIZE_ENV) SIZE_RTL=$(ECO_SRC)/rtl/crm_set_choice.sv SIZE_OUT=$(ECO_SIZE)/eco SIZE_SPLIT=0 SIZE_ECO=1 \
	  yosys -q -l $(ECO_SIZE)/eco.log -c eco/size/size.tcl
	$(ECO_SIZE_ENV) SIZE_RTL=$(ECO_SRC)/rtl/crm_set_choice.sv SIZE_OUT=$(ECO_SIZE)/eco_apart SIZE_SPLIT=1 SIZE_ECO=1 \
	  yosys -q -l $(ECO_SIZE)/eco_apart.log -c eco/size/size.tcl
	@for variant in $(ECO_SIZE_VARIANTS); do \
	  echo "eco-size: variant $$variant"; \
	  mkdir -p $(ECO_SIZE)/$$variant/rtl; \
	  cp $(ECO_SRC)/rtl/crm_set_choice.sv $(ECO_SIZE)/$$variant/rtl/; \
	  patch -d $(ECO_SIZE)/$$variant -p1 --batch --forward --no-backup-if-mismatch --quiet -i $(CURDIR)/eco/size/$$variant.patch; \
	  $(ECO_SIZE_ENV) SIZE_RTL=$(ECO_SIZE)/$$variant/rtl/crm_set_choice.sv SIZE_OUT=$(ECO_SIZE)/$$variant SIZE_SPLIT=1 SIZE_ECO=1 \
	    yosys -q -l $(ECO_SIZE)/$$variant.log -c eco/size/size.tcl; \
	done
	@echo "eco-size: S6 timing of the patched module"
	TIMING_NETLIST=$(ECO_SIZE)/eco/netlist.v FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -no_splash -exit eco/size/timing.tcl > $(ECO_SIZE)/timing.txt 2>&1
	@sh eco/size/report.sh $(ECO_SIZE) $(ECO_SIZE_VARIANTS) | tee $(ECO_SIZE)/summary.txt
