# read reuse checker bench

.PHONY: reuse-check reuse-check-selftest

REUSE_DIR := build/reuse
REUSE_SOURCES := $(abspath tests/reuse/right_row_checker.sv tests/reuse/reuse_check.sv tb/dru_tb.sv)
REUSE_TIMEOUT := 600

# case file, testbench run whose settings it takes, and extra plusargs
# The testbench knows only its own run names, so a new case file is linked under the name of the run whose
# settings it needs, in a folder of its own.
REUSE_RUNS := workload:workload random:random config:config edges:edges fits:fits reset_core:reset_core \
  reset_out:reset_out lines:lines reuse_alternate:lines reuse_slots:random reuse_reset:reset_core \
  reuse_scan:lines:+scan_shift

# the checker expects hits only from an RTL that has the tag
reuse_tag = $(if $(shell grep -lw tag_valid $(1) 2>/dev/null),-DRIGHT_BUFFER_TAG)

# $(call reuse_runs,RIGHT_BUFFER,FOLDER) runs every case file through the checker and writes FOLDER/summary.txt
define reuse_runs
	@mkdir -p $(2)
	@rm -f $(2)/summary.txt
	@sources="$(abspath $(SIM_MODELS) $(filter-out rtl/dru_right_buffer.sv,$(RTL)) $(1)) $(REUSE_SOURCES)"; \
	define="$(call reuse_tag,$(1))"; \
	echo "reuse: $(1) $${define:-without the tag}"; \
	for entry in $(REUSE_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; setting=$${rest%%:*}; extra=$${rest#$$setting}; extra=$${extra#:}; \
	  folder=$(2)/$$name; rm -rf $$folder; mkdir -p $$folder/tests/cases; \
	  for kind in stim expect; do \
	    test -f tests/cases/$$name.$$kind.hex || { echo "$$name: no tests/cases/$$name.$$kind.hex" >> $(2)/summary.txt; continue 2; }; \
	    ln -s $(CURDIR)/tests/cases/$$name.$$kind.hex $$folder/tests/cases/$$setting.$$kind.hex; \
	  done; \
	  ( cd $$folder && timeout $(REUSE_TIMEOUT) $(SIM) -DFUNCTIONAL -nospecify $$define $$sources --top reuse_check \
	      --seed 1 +test=$$setting +seed=1 $$extra > run.log 2>&1 ); status=$$?; \
	  reads=$$(sed -n 's/^REUSE reads per pixel: //p' $$folder/run.log); \
	  rate=$$(sed -n 's/^REUSE hit rate \([0-9.]*%\).*, \([0-9.]*%\) predicted.*/\1 (\2 predicted)/p' $$folder/run.log); \
	  if [ $$status -eq 0 ] && grep -qx 'REUSE PASS' $$folder/run.log && ! grep -q '^REUSE FAIL' $$folder/run.log; then \
	    verdict=PASS; else verdict="FAIL (exit $$status)"; fi; \
	  errors=$$(sed -n 's/^REUSE errors: //p' $$folder/run.log); \
	  echo "$$name ($$setting): $$verdict, hit rate $${rate:-none}, reads per pixel $${reads:-none}, errors $${errors:-none}" \
	    >> $(2)/summary.txt; \
	  if [ "$$verdict" != PASS ]; then \
	    grep -E '^REUSE (ERROR|FAIL)|^BENCH FAIL|^MISMATCH' $$folder/run.log | head -3 | sed "s/^/  /" >> $(2)/summary.txt; fi; \
	done; \
	cat $(2)/summary.txt
endef

# another copy of the right buffer can be checked with REUSE_RIGHT_BUFFER=FILE
REUSE_RIGHT_BUFFER ?= rtl/dru_right_buffer.sv

reuse-check:
	$(call reuse_runs,$(REUSE_RIGHT_BUFFER),$(REUSE_DIR)/rtl)
	@runs=$(words $(REUSE_RUNS)); passed=$$(grep -c ': PASS,' $(REUSE_DIR)/rtl/summary.txt); \
	  echo "reuse-check: $$passed passed, $$((runs - passed)) failed"; test $$passed -eq $$runs

# faulty copies of the right buffer
REUSE_FAULTS := tag_at_capture clear_after_grant
REUSE_PORT_RUNS := random edges fits lines

$(REUSE_DIR)/faults/%/dru_right_buffer.sv: tests/reuse/%.patch rtl/dru_right_buffer.sv
	@rm -f $@
	@mkdir -p $(@D)
	patch -s -r - -o - rtl/dru_right_buffer.sv < $< > $@.new
	@mv $@.new $@

# $(call reuse_ports,RIGHT_BUFFER,FOLDER) runs the testbench alone on the unlocked case files and writes FOLDER/ports.txt
define reuse_ports
	@rm -f $(2)/ports.txt
	@for name in $(REUSE_PORT_RUNS); do \
	  timeout $(REUSE_TIMEOUT) $(SIM) -DFUNCTIONAL -nospecify $(SIM_MODELS) $(filter-out rtl/dru_right_buffer.sv,$(RTL)) $(1) \
	    tb/dru_tb.sv --top dru_tb --seed 1 +test=$$name +seed=1 > $(2)/$$name.ports.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2)/$$name.ports.log; then verdict=PASS; else verdict="FAIL (exit $$status)"; fi; \
	  echo "$$name at the ports: $$verdict, $$(sed -n 's/^BENCH \([0-9]* results received.*\)/\1/p' $(2)/$$name.ports.log)" >> $(2)/ports.txt; \
	done; \
	cat $(2)/ports.txt
endef

# Each faulty copy must fail the checker's own checks in at least one run, and give mismatched results in the
# testbench alone in at least one unlocked run, so that a copy that does not compile counts as a miss. A run whose only beat is a configuration write passes the testbench and must fail the checker.
reuse-check-selftest: $(REUSE_FAULTS:%=$(REUSE_DIR)/faults/%/dru_right_buffer.sv)
	$(call reuse_runs,$(REUSE_DIR)/faults/tag_at_capture/dru_right_buffer.sv,$(REUSE_DIR)/faults/tag_at_capture)
	$(call reuse_ports,$(REUSE_DIR)/faults/tag_at_capture/dru_right_buffer.sv,$(REUSE_DIR)/faults/tag_at_capture)
	$(call reuse_runs,$(REUSE_DIR)/faults/clear_after_grant/dru_right_buffer.sv,$(REUSE_DIR)/faults/clear_after_grant)
	$(call reuse_ports,$(REUSE_DIR)/faults/clear_after_grant/dru_right_buffer.sv,$(REUSE_DIR)/faults/clear_after_grant)
	@folder=$(REUSE_DIR)/faults/no_launch; rm -rf $$folder; mkdir -p $$folder/tests/cases; \
	  printf '08000000\nf0000000\n' > $$folder/tests/cases/random.stim.hex; printf 'f0000000\n' > $$folder/tests/cases/random.expect.hex; \
	  ( cd $$folder && timeout $(REUSE_TIMEOUT) $(SIM) -DFUNCTIONAL -nospecify $(call reuse_tag,rtl/dru_right_buffer.sv) \
	      $(abspath $(SIM_MODELS) $(RTL)) $(REUSE_SOURCES) --top reuse_check --seed 1 +test=random +seed=1 > run.log 2>&1 ); \
	  grep -E '^REUSE (ERROR|PASS|FAIL)' $$folder/run.log | sed 's/^/no_launch: /'
	@failed=0; \
	for fault in $(REUSE_FAULTS); do \
	  folder=$(REUSE_DIR)/faults/$$fault; \
	  caught=$$(grep -E ': FAIL.*errors ([1-9][0-9]* at the SRAM pins|[0-9]* at the SRAM pins, [1-9][0-9]* in the captured words)' \
	    $$folder/summary.txt | sed 's/ .*//' | tr '\n' ' '); \
	  ports=$$(grep -E ': FAIL.*, [1-9][0-9]* mismatches' $$folder/ports.txt | sed 's/ .*//' | tr '\n' ' '); \
	  echo "$$fault: checker failed in $${caught:-no run}, testbench alone failed in $${ports:-no run}"; \
	  if [ -z "$$caught" ] || [ -z "$$ports" ]; then failed=$$((failed + 1)); fi; \
	done; \
	if grep -q 'no launch was seen' $(REUSE_DIR)/faults/no_launch/run.log && grep -q '^REUSE FAIL' $(REUSE_DIR)/faults/no_launch/run.log \
	  && ! grep -qx 'REUSE PASS' $(REUSE_DIR)/faults/no_launch/run.log; then \
	  echo "no_launch: the checker failed"; else echo "no_launch: the checker did not fail"; failed=$$((failed + 1)); fi; \
	echo "reuse-check-selftest: $$((3 - failed)) passed, $$failed failed"; test $$failed -eq 0
