# peak power, right SRAM reads and static drop of the final layout, from a simulation of the final netlist
# make peak-power runs the full-rate case over its streaming window. make peak-power PEAK_RUN=workload PEAK_WINDOW=run
# gives the workload over the whole run, the window of the sign-off power figure.

PEAK_RUN ?= peak
# the folder of the run's case files; a revision with runs of its own names its set
PEAK_CASE_DIR ?= tests/cases
PEAK_WINDOW ?= streaming
PEAK_DIR := $(BUILD)/peak/$(PEAK_RUN)
PEAK_SPEF := $(BUILD)/views/$(TOP)_typical.spef
PEAK_POWER_DIR := $(PEAK_DIR)/power_$(PEAK_WINDOW)
PEAK_CASES := $(PEAK_CASE_DIR)/$(PEAK_RUN).stim.hex $(PEAK_CASE_DIR)/$(PEAK_RUN).expect.hex

.PHONY: peak-power peak-power-selftest

# gate-level run of the final netlist with its dump
# The locked testbench knows the case files of its own runs only, so the run's files are copied under the workload's
# names into a folder of their own, and the testbench replays them there with the workload's settings (output always
# ready, no input gaps, line rate checked).
$(PEAK_DIR)/sim.log $(PEAK_DIR)/dump.vcd &: $(BUILD)/9_final.v $(PEAK_CASES) $(BENCH_FILES)
	rm -rf $(PEAK_DIR)/tests $(PEAK_DIR)/dump.vcd $(PEAK_DIR)/sim.log
	mkdir -p $(PEAK_DIR)/tests/cases
	cp $(PEAK_CASE_DIR)/$(PEAK_RUN).stim.hex $(PEAK_DIR)/tests/cases/workload.stim.hex
	cp $(PEAK_CASE_DIR)/$(PEAK_RUN).expect.hex $(PEAK_DIR)/tests/cases/workload.expect.hex
	cd $(PEAK_DIR) && $(SIM) -DFUNCTIONAL -nospecify $(SIM_MODELS) $(abspath $(filter %_pkg.sv,$(RTL)) $(BUILD)/9_final.v $(BENCH_FILES)) \
	  --top $(BENCH_TOP) --seed 1 +test=workload +seed=1 -vcd dump.vcd > sim.log 2>&1; status=$$?; \
	  grep -E '^BENCH' sim.log | tail -6; test $$status -eq 0 && grep -qx 'BENCH PASS' sim.log

$(PEAK_DIR)/activity.json: $(PEAK_DIR)/dump.vcd $(PEAK_DIR)/sim.log tests/peak_power.py tests/gen_peak.py
	python3 tests/peak_power.py activity $(PEAK_DIR)/dump.vcd --log $(PEAK_DIR)/sim.log \
	  --stimulus $(PEAK_CASE_DIR)/$(PEAK_RUN).stim.hex --out $@

# the window of the dump, as a dump of its own
$(PEAK_DIR)/window_$(PEAK_WINDOW).vcd: $(PEAK_DIR)/activity.json tests/peak_power.py
	python3 tests/peak_power.py cut $(PEAK_DIR)/activity.json --window $(PEAK_WINDOW) --out $@.part
	mv -f $@.part $@

# timing session with the typical libraries, the extracted wires and the window's activity, then the grid solve
# The session runs in OpenROAD's own timer: the router's timer counted the scan flops' clock pins at a tenth less than
# sign-off on release 1.2's workload, while OpenROAD's came within 1% of it.
$(PEAK_POWER_DIR)/power.log: $(PEAK_DIR)/window_$(PEAK_WINDOW).vcd $(BUILD)/9_final.def $(BUILD)/views.pass $(FUNC_SDC) \
  flow/peak_power.tcl flow/settings.tcl
	rm -rf $(PEAK_POWER_DIR)
	mkdir -p $(PEAK_POWER_DIR)
	POWER_DIR=$(PEAK_POWER_DIR) DEF_FILE=$(BUILD)/9_final.def SPEF_FILE=$(PEAK_SPEF) \
	  VCD_FILE=$(PEAK_DIR)/window_$(PEAK_WINDOW).vcd VCD_SCOPE=$(BENCH_TOP)/dut \
	  DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) THREADS=$(PNR_THREADS) \
	  openroad -exit -no_splash -threads $(PNR_THREADS) -log $(PEAK_POWER_DIR)/run.log flow/peak_power.tcl > /dev/null \
	  || { tail -30 $(PEAK_POWER_DIR)/run.log; exit 1; }
	mv $(PEAK_POWER_DIR)/run.log $@

peak-power: $(PEAK_POWER_DIR)/power.log tests/peak_power.py
	python3 tests/peak_power.py check $(PEAK_DIR)/activity.json $(PEAK_POWER_DIR) --window $(PEAK_WINDOW) \
	  --report $(PEAK_POWER_DIR)/peak_power.rpt

# damaged copies of the run's reports must each fail the check
peak-power-selftest: $(PEAK_POWER_DIR)/power.log tests/peak_power.py
	python3 tests/peak_power.py selftest $(PEAK_DIR)/activity.json $(PEAK_POWER_DIR) --window $(PEAK_WINDOW) \
	  --scratch $(PEAK_DIR)/selftest
