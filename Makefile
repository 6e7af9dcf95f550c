# crm build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# Tools and folders
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/crm
FLOW_REPORTS := $(FLOW_WORK)/reports/crm
STAMP_DIR := $(FLOW_WORK)/stamps
SYNTH_NETLIST := $(FLOW_RESULTS)/1_synth.v
SYNTH_ODB := $(FLOW_RESULTS)/1_synth.odb

# Yosys's ABC can hang when TERM is unset and TMPDIR is long.
export TMPDIR := /tmp

# Content stamps
# A stage's stamp file is rewritten only when the content of its inputs or
# its settings change, so an edit that leaves a file as it was rebuilds nothing.
# A stage lists them in <stage>_inputs and <stage>_settings.
.PHONY: FORCE
# The rule serves every stamp folder, so that the views of the ECO revision keep stamps of
# their own without moving the base's.
%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($(notdir $*)_inputs) /dev/null; echo '$($(notdir $*)_settings)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(notdir $*): inputs changed"; fi

.PRECIOUS: %.sha

# Physical stages, hand-off views and the project's own checks
-include flow/physical.mk
-include flow/views.mk
-include flow/checks.mk
-include eco/eco.mk
-include eco/physical.mk

# Synthesis
RTL := $(sort $(wildcard rtl/*.sv))
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  RESULTS_DIR=$(CURDIR)/$(FLOW_RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(FLOW_REPORTS) \
  LOG_DIR=$(CURDIR)/$(FLOW_WORK)/logs/crm \
  OBJECTS_DIR=$(CURDIR)/$(FLOW_WORK)/objects/crm \
  NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$(ORFS_DONT_USE)'
synth_inputs := $(RTL) flow/config.mk constraints/crm_func.sdc
synth_settings := $(FLOW_HOME) $(ORFS_DONT_USE)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha
	@test -n "$(filter %/crm.sv,$(RTL))" || { echo "synth: crm.sv is missing from the RTL"; exit 1; }
	@echo "synth: Yosys through ORFS on $(words $(RTL)) RTL files"
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@
	@echo "synth: cell count and area"
	SYNTH_ODB=$(SYNTH_ODB) openroad -no_init -no_splash -exit -threads 1 flow/synth_report.tcl \
	  | tee $(FLOW_REPORTS)/synth_area.txt

# Testbench through sign-off
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: bench
bench:
	@echo "bench: sign-off checks $(CI_CHECKS)"
	signoff run signoff/crm.toml --only $(CI_CHECKS) --out build/signoff_bench -j $(NUM_CORES)

# Proofs
# A file named *_fault.sby runs a miter on a broken copy and must end FAIL. The broken copies
# run first, and a pass, an error or an undecided run stops the target.
PROOF_FAULTS := $(sort $(wildcard proof/*_fault.sby))
PROOFS := $(filter-out $(PROOF_FAULTS),$(sort $(wildcard proof/*.sby)))
proof_inputs := $(PROOFS) $(PROOF_FAULTS) $(sort $(wildcard proof/*.sv)) rtl/crm_set_choice.sv rtl/crm_gradient.sv
proof_settings :=

# Gradient unit with one more window load
# The load goes in ahead of the valid branch of the window block, which overrides it on a valid
# S2 pixel. A copy without exactly one renamed module and one added load stops the rule, so an
# edit of the RTL that moves the anchor cannot leave the copy unchanged.
define gradient_copy
	@mkdir -p $(@D)
	sed -e '1i // Generated from $< by the Makefile rule for $@. Do not edit.' \
	  -e 's/^module crm_gradient (/module crm_gradient_mutant (/' \
	  -e '/^    if (valid_s2) begin$$/i\    $(1) <= column_s2[0];' $< > $@
	@test "$$(grep -c '^module crm_gradient_mutant ($$' $@)" = 1 \
	  && test "$$(grep -cxF '    $(1) <= column_s2[0];' $@)" = 1 \
	  || { echo "proof: $@ does not hold exactly one added load of $(1)"; exit 1; }
endef

build/proof/crm_gradient_mutant.sv: rtl/crm_gradient.sv
	$(call gradient_copy,window_s3[0][0])

build/proof/crm_gradient_broken.sv: rtl/crm_gradient.sv
	$(call gradient_copy,window_s3[0][1])

.PHONY: proof
proof: build/proof/passed

build/proof/passed: $(STAMP_DIR)/proof.sha build/proof/crm_gradient_mutant.sv build/proof/crm_gradient_broken.sv
	@test -n "$(PROOFS)" || { echo "proof: no .sby file in proof/"; exit 1; }
	@mkdir -p build/proof
	@for task in $(PROOF_FAULTS); do \
	  name=$$(basename $$task .sby); \
	  echo "proof: $$task, broken copy"; \
	  sby -f -j 4 --prefix build/proof/$$name $$task || true; \
	  status=$$(cut -d ' ' -f 1 build/proof/$$name/status 2>/dev/null || echo MISSING); \
	  echo "proof: $$name ended $$status"; \
	  if [ "$$status" != FAIL ]; then echo "proof: FAILED, $$task did not fail"; exit 1; fi; \
	done
	@for task in $(PROOFS); do \
	  echo "proof: $$task"; \
	  sby -f -j 4 --prefix build/proof/$$(basename $$task .sby) $$task; \
	done
	@touch $@

# Constraints and taps before routing
EARLY_INPUT ?= $(or $(PLACED_ODB),$(SYNTH_NETLIST))

.PHONY: early
early: $(EARLY_INPUT)
	@echo "early: sign-off constraints and taps on $(EARLY_INPUT)"
	signoff run signoff/crm.toml --early $(EARLY_INPUT) --out $(FLOW_WORK)/early -j $(NUM_CORES)

# Full sign-off
# The sign-off command and every own check run even when one of them fails, so that one
# run lists every miss. The target fails if any of them did.
FINAL_STAGES := $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds
OWN_CHECKS := check-scan-shift check-four-state check-bench-figures check-vt check-utilization clock-report check-outline

# The ECO revision follows the base, on the base's final database, with the same checks.
ECO_VIEWS_VARS := VIEWS_ODB=build/eco/pnr/6_final.odb VIEWS_DIR=build/eco/views VIEWS_STAMP_DIR=build/eco/stamps \
  CHECK_SYNTH_ODB=build/eco/flow/results/crm/1_synth.odb
ECO_CHECK_VARS := CHECKS_DIR=build/eco/checks SCAN_NETLIST=build/eco/pnr/6_final.v \
  SCAN_CHAINS=build/eco/pnr/5_scan_chains.txt

.PHONY: signoff signoff-base signoff-eco
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-base || failed="$$failed base"; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: both revisions passed"

signoff-base: $(FINAL_STAGES) views
	@failed=""; \
	echo "signoff: every check on the finished base layout"; \
	signoff run signoff/crm.toml -j $(NUM_CORES) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS) check-pin-order; do \
	  echo "signoff: make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: base FAILED:$$failed"; exit 1; fi; \
	echo "signoff: base, all checks passed"

signoff-eco: $(FINAL_STAGES) eco-src eco-synth eco-layout
	@failed=""; \
	echo "signoff: views of the ECO revision"; \
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS) || failed="$$failed views"; \
	echo "signoff: every check on the finished ECO layout"; \
	signoff run signoff/crm_eco.toml -j $(NUM_CORES) || failed="$$failed signoff"; \
	echo "signoff: make check-scan-shift on the ECO netlist"; \
	$(MAKE) --no-print-directory check-scan-shift $(ECO_CHECK_VARS) || failed="$$failed check-scan-shift"; \
	for check in check-four-state check-bench-figures; do \
	  echo "signoff: make $$check on the ECO RTL"; \
	  DESIGN_JSON=eco/design.json $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	for check in check-vt check-utilization check-outline check-pin-order; do \
	  echo "signoff: make $$check on the ECO layout"; \
	  $(MAKE) --no-print-directory $$check $(ECO_VIEWS_VARS) || failed="$$failed $$check"; \
	done; \
	echo "signoff: clock report and set-choice loop of the ECO layout"; \
	grep -E '^(clock_report|loop_slack): ' build/eco/pnr/logs/6_final.log || failed="$$failed clock-report"; \
	echo "signoff: clock arrival at every register against the base"; \
	$(MAKE) --no-print-directory eco-arrivals || failed="$$failed eco-arrivals"; \
	if [ -n "$$failed" ]; then echo "signoff: ECO FAILED:$$failed"; exit 1; fi; \
	echo "signoff: ECO, all checks passed"

# Continuous integration
# The bench runs even when the flow fails, so that one landing shows both.
# The checks on the placed design run only once placement has passed.
PLACED_CHECKS := early check-floorplan

.PHONY: ci
ci:
	@failed=""; \
	echo "ci: make bench"; \
	$(MAKE) --no-print-directory bench || failed="$$failed bench"; \
	echo "ci: make eco-bench"; \
	$(MAKE) --no-print-directory eco-bench ECO_CHECKS=lock,design,bench,coverage || failed="$$failed eco-bench"; \
	echo "ci: make place"; \
	if $(MAKE) --no-print-directory place; then \
	  for step in $(PLACED_CHECKS); do \
	    echo "ci: make $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	else \
	  failed="$$failed place (not run: $(PLACED_CHECKS))"; \
	fi; \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi; \
	echo "ci: all steps passed"

# Clean
.PHONY: clean
clean:
	rm -rf $(FLOW_WORK) $(PNR_DIR) build/proof build/signoff_bench build/signoff build/views build/checks
