# enable rates of the clock gates on the workload: make -f tools/gate_rates.mk BUILD=build/gates
# The file may also be included by the Makefile, which it reads itself when it is run alone.

ifeq ($(origin TOP),undefined)
include Makefile
.DEFAULT_GOAL := gate-rates
endif

RATES_DIR ?= $(BUILD)/rates
RATES_TEST ?= workload

.PHONY: gate-rates

# the testbench with a counter bound into every clock gate wrapper; the log is kept only from a passing run
$(RATES_DIR)/$(RATES_TEST).log: $(RTL) $(BENCH_FILES) tests/gate_counter.sv $(shell find $(BENCH_DATA) -type f 2>/dev/null)
	mkdir -p $(@D)
	$(SIM) -DFUNCTIONAL -nospecify $(SIM_MODELS) $(RTL) $(BENCH_FILES) tests/gate_counter.sv --top $(BENCH_TOP) \
	  --seed 1 +test=$(RATES_TEST) +seed=1 > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	grep -qx 'BENCH PASS' $@.run || { tail -20 $@.run; exit 1; }
	mv -f $@.run $@

gate-rates: $(RATES_DIR)/$(RATES_TEST).log $(NETLIST) tests/gate_rates.py
	python3 tests/gate_rates.py $(RATES_DIR)/$(RATES_TEST).log $(NETLIST) --self-test > $(RATES_DIR)/$(RATES_TEST).rst; \
	  status=$$?; cat $(RATES_DIR)/$(RATES_TEST).rst; exit $$status
