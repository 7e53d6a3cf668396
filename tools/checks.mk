# scan shift and reset state simulations

CHECKS_DIR := build/checks
SIM_CHECK = $(SIM) -DFUNCTIONAL -nospecify $(SIM_MODELS)

.PHONY: scan-shift scan-shift-selftest reset-state reset-state-rtl reset-state-synth reset-state-final reset-state-selftest

# scan chains
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR ?= $(CHECKS_DIR)/scan/$(basename $(notdir $(SCAN_NETLIST)))
SCAN_CLOCKS := $(subst $(space),$(comma),$(strip $(shell sed -n 's/^set scan_clocks {\(.*\)}/\1/p' flow/settings.tcl)))
SCAN_CHAINS = python3 tests/scan_chains.py $(1) --liberty $(SLOW_LIBS) --clocks $(SCAN_CLOCKS)

# $(call scan_shift,NETLIST,PLUSARGS,LOG) runs the shift and keeps its exit status
scan_shift = $(SIM_CHECK) $(1) tb/scan_shift_tb.sv --top scan_shift_tb -f $(2) > $(3) 2>&1

scan-shift: $(SCAN_NETLIST) tests/scan_chains.py tb/scan_shift_tb.sv
	@test -n "$(SCAN_CLOCKS)" || { echo "scan-shift: no scan_clocks in flow/settings.tcl"; exit 1; }
	mkdir -p $(SCAN_DIR)
	$(call SCAN_CHAINS,trace $(SCAN_NETLIST)) --report $(SCAN_DIR)/chains.txt --args $(SCAN_DIR)/chains.args
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/chains.args,$(SCAN_DIR)/shift.log); status=$$?; \
	  grep -E '^chain|ERROR|^SCAN SHIFT' $(SCAN_DIR)/shift.log; \
	  test $$status -eq 0 && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

# A cut chain and two chains swapped across the clocks must each fail the trace and the shift, at the chain
# damaged, with the lengths of the intact netlist. Clock buffers ahead of every second flop must change nothing.
scan-shift-selftest: $(SCAN_NETLIST) tests/scan_chains.py tb/scan_shift_tb.sv
	@test -n "$(SCAN_CLOCKS)" || { echo "scan-shift-selftest: no scan_clocks in flow/settings.tcl"; exit 1; }
	mkdir -p $(SCAN_DIR)/selftest
	$(call SCAN_CHAINS,trace $(SCAN_NETLIST)) --args $(SCAN_DIR)/selftest/chains.args > $(SCAN_DIR)/selftest/intact.txt
	set -e; folder=$(SCAN_DIR)/selftest; \
	for case in cut:3 swap:2; do \
	  mode=$${case%:*}; chain=$${case#*:}; \
	  $(call SCAN_CHAINS,damage $(SCAN_NETLIST) $$folder/$$mode.v --mode $$mode); \
	  if $(call SCAN_CHAINS,trace $$folder/$$mode.v) > $$folder/$$mode.txt; then echo "$$mode: the trace passed"; exit 1; fi; \
	  grep -E "^FAULT|^scan chains" $$folder/$$mode.txt | head -4; \
	  grep -q "^FAULT chain $$chain:" $$folder/$$mode.txt || { echo "$$mode: no fault on chain $$chain"; exit 1; }; \
	  if $(call scan_shift,$$folder/$$mode.v,$$folder/chains.args,$$folder/$$mode.log); then \
	    echo "$$mode: the shift passed"; exit 1; fi; \
	  grep -E "^chain [0-9]+: |^SCAN SHIFT" $$folder/$$mode.log; \
	  grep -q "^chain $$chain: the pattern" $$folder/$$mode.log || { echo "$$mode: chain $$chain did not fail"; exit 1; }; \
	  grep -qx "SCAN SHIFT FAIL" $$folder/$$mode.log || { echo "$$mode: the shift did not finish"; exit 1; }; \
	done; \
	$(call SCAN_CHAINS,damage $(SCAN_NETLIST) $$folder/tree.v --mode tree); \
	$(call SCAN_CHAINS,trace $$folder/tree.v) > $$folder/tree.txt || { tail -5 $$folder/tree.txt; exit 1; }; \
	$(call scan_shift,$$folder/tree.v,$$folder/chains.args,$$folder/tree.log) || { tail -20 $$folder/tree.log; exit 1; }; \
	grep -E "^SCAN SHIFT" $$folder/tree.log; \
	grep -qx "SCAN SHIFT PASS" $$folder/tree.log
	@echo "scan-shift-selftest: the cut and the swap failed, the clock buffers passed"

# reset state
# $(call reset_state,SOURCES,LOG)
define reset_state
	mkdir -p $(dir $(2))
	$(SIM_CHECK) $(1) tb/reset_state_tb.sv --top reset_state_tb > $(2) 2>&1; status=$$?; \
	  grep -E ' is unknown|cycles checked|ERROR|^RESET STATE' $(2) | tail -12; \
	  test $$status -eq 0 && grep -qx 'RESET STATE PASS' $(2)
endef

reset-state: reset-state-rtl reset-state-synth

# the final netlist, with its scan flops, clock tree and repair buffers, shift held off
reset-state-final: $(BUILD)/9_final.v tb/reset_state_tb.sv
	$(call reset_state,$(BUILD)/9_final.v,$(CHECKS_DIR)/reset/final.log)

reset-state-rtl: $(RTL) tb/reset_state_tb.sv
	$(call reset_state,$(RTL),$(CHECKS_DIR)/reset/rtl.log)

reset-state-synth: $(NETLIST) tb/reset_state_tb.sv
	$(call reset_state,$(NETLIST),$(CHECKS_DIR)/reset/synth.log)

# A copy of the RTL without the reset of one register must fail, naming the output that it leaves unknown.
RESET_SELFTEST_CASES := dru_output:out_sof:out_sof dru_input:queue_count:in_ready

reset-state-selftest: $(RTL) tb/reset_state_tb.sv tests/drop_reset.py
	set -e; for case in $(RESET_SELFTEST_CASES); do \
	  unit=$$(echo $$case | cut -d: -f1); register=$$(echo $$case | cut -d: -f2); output=$$(echo $$case | cut -d: -f3); \
	  folder=$(CHECKS_DIR)/reset/selftest/$$register; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  python3 tests/drop_reset.py rtl/$$unit.sv $$register $$folder/$$unit.sv; \
	  sources=$$(for file in $(RTL); do \
	    if [ $$file = rtl/$$unit.sv ]; then echo $$folder/$$unit.sv; else echo $$file; fi; done); \
	  if $(SIM_CHECK) $$sources tb/reset_state_tb.sv --top reset_state_tb > $$folder/sim.log 2>&1; then \
	    echo "$$register: the check passed"; exit 1; fi; \
	  grep -m 2 " $$output is unknown" $$folder/sim.log || { echo "$$register: $$output was not unknown"; exit 1; }; \
	  grep -qx "RESET STATE FAIL" $$folder/sim.log || { echo "$$register: the check did not finish"; exit 1; }; \
	done
	@echo "reset-state-selftest: both copies failed"
