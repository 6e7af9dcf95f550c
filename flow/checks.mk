# Verification checks

CHECKS_DIR := build/checks
SCAN_NETLIST ?= build/pnr/6_final.v
SCAN_CHAINS ?= build/pnr/5_scan_chains.txt
SCAN_FAULT_CHAIN ?= 2
SCAN_FAULT_POSITION ?= 600
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_SOURCES := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS := $(CHECKS_DIR)/asap7_cells.v
SCAN_CELL_MODELS := $(CHECKS_DIR)/asap7_cells_scan.v
CHECKS := check-scan-shift check-four-state check-bench-figures

.PHONY: checks $(CHECKS) check-scan-shift-fault check-four-state-fault check-bench-figures-fault

# Cell models
# The platform has behavioural models of its RVT cells only. The L and SL cells have the same
# functions, so their models are the RVT ones under the other names. Two spacer cells have no
# model at all and get empty ones.
$(CELL_MODELS): $(CELL_MODEL_SOURCES) flow/checks.mk
	@mkdir -p $(@D)
	@{ echo "// ASAP7 cell models in the R, L and SL flavors, written by flow/checks.mk"; \
	  for flavor in R L SL; do \
	    { cat $(CELL_MODEL_SOURCES); for cell in DECAPx2b TAPCELL_WITH_FILLER; do echo "module $${cell}_ASAP7_75t_R; endmodule"; done; } | \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g"; \
	  done; } > $@
	@echo "checks: cell models from $(words $(CELL_MODEL_SOURCES)) platform files in $@"

# Cell models with a flop delay for the scan shift
# With no delay at all, a flop whose clock passes fewer buffers than its neighbour's changes
# its output in an earlier delta cycle, and the neighbour takes the new value. That happened
# where a chain runs from the ungated tree into a lane tree. A clock-to-output delay of 1 ns on
# every flop primitive, a tenth of the 10 ns shift period, removes the race.
$(SCAN_CELL_MODELS): $(CELL_MODELS)
	@sed -E 's/^([[:space:]]*altos_dff(_r|_s)?) \(/\1 #1 (/' $< > $@
	@echo "checks: scan cell models with a 1 ns flop delay in $@"

# Scan shift through every chain of the final netlist
# The final stage writes its netlist beside the database, so the netlist has no rule of its own.
build/pnr/6_final.v: build/pnr/6_final.odb

check-scan-shift: $(SCAN_NETLIST) $(SCAN_CELL_MODELS)
	@scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CELL_MODELS) $(CHECKS_DIR)/scan_shift

# Show that the scan check fails on a chain that skips one flop
check-scan-shift-fault: $(SCAN_NETLIST) $(SCAN_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_fault
	@echo "fault: chain $(SCAN_FAULT_CHAIN) skips the flop before position $(SCAN_FAULT_POSITION)"
	@tclsh tests/cases/scan_link_skip.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION) \
	  $(CHECKS_DIR)/scan_shift_fault/scan_link_skip.v
	@log=$(CHECKS_DIR)/scan_shift_fault/check.log; status=0; \
	  scripts/scan_shift.sh $(CHECKS_DIR)/scan_shift_fault/scan_link_skip.v $(SCAN_CHAINS) $(SCAN_CELL_MODELS) \
	    $(CHECKS_DIR)/scan_shift_fault > $$log 2>&1 || status=$$?; \
	  grep -E '^(crm_scan_tb|scan_shift): ' $$log || true; \
	  if [ $$status -eq 0 ]; then echo "fault: the check passed the broken chain"; exit 1; fi; \
	  if ! grep -q '^crm_scan_tb: ERROR chain $(SCAN_FAULT_CHAIN) ' $$log || [ $$(grep -c '^crm_scan_tb: chain .* pass$$' $$log) -ne 7 ]; then \
	    echo "fault: the check failed, but not on chain $(SCAN_FAULT_CHAIN) alone"; exit 1; \
	  fi
	@echo "fault: the check failed on chain $(SCAN_FAULT_CHAIN) alone"

# Four-state run of the RTL from power-up
check-four-state: $(CELL_MODELS)
	@scripts/four_state.sh $(CELL_MODELS) $(CHECKS_DIR)/four_state

# Show that the four-state run fails when one register misses its reset
check-four-state-fault: $(CELL_MODELS)
	@echo "fault: out_full of the ring station without its reset"
	@tclsh tests/cases/four_state_drop_reset.tcl rtl/crm_ring_station.sv out_full \
	  $(CHECKS_DIR)/four_state_fault/rtl/crm_ring_station.sv
	@log=$(CHECKS_DIR)/four_state_fault/check.log; status=0; \
	  scripts/four_state.sh $(CELL_MODELS) $(CHECKS_DIR)/four_state_fault $(CHECKS_DIR)/four_state_fault/rtl/crm_ring_station.sv \
	    > $$log 2>&1 || status=$$?; \
	  grep -E '^(crm_four_state_tb|four_state): ' $$log || true; \
	  if [ $$status -eq 0 ]; then echo "fault: the run passed without the reset"; exit 1; fi; \
	  if ! grep -q '^crm_four_state_tb: ERROR ring_out_valid is x' $$log; then \
	    echo "fault: the run failed, but not on ring_out_valid"; exit 1; \
	  fi
	@echo "fault: the run failed on an unknown ring_out_valid"

# Throughput and latency of the bench's workload run
check-bench-figures: $(CELL_MODELS)
	@scripts/bench_figures.sh $(CELL_MODELS) $(CHECKS_DIR)/bench_figures

# Show that the figures check fails on a log below the throughput limit
check-bench-figures-fault:
	@mkdir -p $(CHECKS_DIR)
	@echo "fault: a workload log at 1,096.7 Mpixel/s"
	@log=$(CHECKS_DIR)/bench_figures_fault.log; status=0; \
	  scripts/bench_figures.sh --log tests/cases/bench_figures_slow.log > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  if [ $$status -eq 0 ]; then echo "fault: the check passed the slow log"; exit 1; fi; \
	  if ! grep -q '^bench_figures: throughput below the limit$$' $$log; then \
	    echo "fault: the check failed, but not on throughput"; exit 1; \
	  fi
	@echo "fault: the check failed on throughput"

# Run the three checks and name those that fail
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "checks: make $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED:$$failed"; exit 1; fi; \
	echo "checks: all passed"
