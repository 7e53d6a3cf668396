# testbench self-tests of the wide-line derivative: make wide-line-rate-selftest, make wide-narrow-selftest

.PHONY: line-rate-selftest narrow-selftest

WIDE_BENCH_TIMEOUT := 600

# $(call bench_run,FOLDER,SOURCES,PLUSARGS) runs the testbench in FOLDER, from whose tests/cases it reads, and writes
# FOLDER/run.log and the exit status to FOLDER/status
define bench_run
	( cd $(1) && if timeout $(WIDE_BENCH_TIMEOUT) $(SIM) -DFUNCTIONAL -nospecify $(abspath $(SIM_MODELS) $(2) $(BENCH_FILES)) \
	    --top $(BENCH_TOP) --seed 1 $(3) +seed=1 > run.log 2>&1; then echo 0 > status; else echo $$? > status; fi )
endef

# A copy of the wide workload with an idle record in every line, followed by the base's workload, must fail on the
# missing 4,096-pixel line while its 1,280-pixel lines are timed and every result matches.
LINE_RATE_DIR := $(CHECKS_DIR)/line_rate

line-rate-selftest: $(RTL) $(BENCH_FILES) tests/idle_lines.py tests/cases/wide/workload.stim.hex \
  tests/cases/wide/workload.expect.hex tests/cases/workload.stim.hex tests/cases/workload.expect.hex
	rm -rf $(LINE_RATE_DIR)
	mkdir -p $(LINE_RATE_DIR)/tests/cases/wide
	python3 tests/idle_lines.py tests/cases/wide/workload tests/cases/workload $(LINE_RATE_DIR)/tests/cases/wide/workload
	$(call bench_run,$(LINE_RATE_DIR),$(RTL),+test=workload +cases=wide)
	@grep -E '^BENCH (longest|line rate|[0-9]+ (results|undisturbed))|^FIGURE line|^BENCH (PASS|FAIL)' $(LINE_RATE_DIR)/run.log
	@test "$$(cat $(LINE_RATE_DIR)/status)" != 0 || { echo "line-rate-selftest: the run passed"; exit 1; }
	@grep -q 'line bound of the design 4096' $(LINE_RATE_DIR)/run.log || { echo "line-rate-selftest: not a 4,096-pixel design"; exit 1; }
	@grep -q ' 0 mismatches' $(LINE_RATE_DIR)/run.log || { echo "line-rate-selftest: results differ"; exit 1; }
	@grep -q '^FIGURE line_pixels 1280' $(LINE_RATE_DIR)/run.log || { echo "line-rate-selftest: no 1,280-pixel line timed"; exit 1; }
	@grep -q '^BENCH FAIL.*no undisturbed line of 4096 pixels' $(LINE_RATE_DIR)/run.log \
	  || { echo "line-rate-selftest: the run failed for another reason"; exit 1; }
	@echo "line-rate-selftest: the copy failed on its missing 4,096-pixel line"

# Copies of the RTL with the wide package narrowed back to 11-bit columns, 512-word left and winner memories or
# 256-word right memories must each fail at least one of the wide runs.
NARROW_CASES := columns:COLUMN_BITS:12:11 left_words:LEFT_WORD_BITS:10:9 right_words:RIGHT_WORD_BITS:9:8
NARROW_RUNS := workload lines edges reset_core reset_out
NARROW_DIR := $(CHECKS_DIR)/narrow

narrow-selftest: $(RTL) $(BENCH_FILES) $(wildcard tests/cases/wide/*.hex)
	@rm -rf $(NARROW_DIR)
	@set -e; for case in $(NARROW_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; parameter=$${rest%%:*}; rest=$${rest#*:}; wide=$${rest%%:*}; narrow=$${rest#*:}; \
	  folder=$(NARROW_DIR)/$$name; mkdir -p $$folder/rtl; \
	  cp $(RTL) $$folder/rtl/; \
	  sed -i "s/localparam int $$parameter = $$wide;/localparam int $$parameter = $$narrow;/" $$folder/rtl/dru_pkg.sv; \
	  grep -q "localparam int $$parameter = $$narrow;" $$folder/rtl/dru_pkg.sv && \
	    ! grep -q "localparam int $$parameter = $$wide;" $$folder/rtl/dru_pkg.sv \
	    || { echo "narrow-selftest: $$parameter = $$wide is not in the package"; exit 1; }; \
	  failed=0; \
	  for run in $(NARROW_RUNS); do \
	    mkdir -p $$folder/$$run; ln -s $(CURDIR)/tests $$folder/$$run/tests; \
	    $(call bench_run,$$folder/$$run,$(addprefix $$folder/,$(RTL)),+test=$$run +cases=wide); \
	    status=$$(cat $$folder/$$run/status); \
	    first=$$(grep -m 1 -E '^BENCH FAIL|^ERROR' $$folder/$$run/run.log | cut -c1-160); \
	    if [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $$folder/$$run/run.log; then verdict=pass; \
	    else verdict="FAIL (exit $$status)"; failed=$$((failed + 1)); fi; \
	    echo "$$name ($$parameter = $$narrow): $$run $$verdict $$first"; \
	  done; \
	  test $$failed -gt 0 || { echo "narrow-selftest: every run passed with $$parameter = $$narrow"; exit 1; }; \
	done
	@echo "narrow-selftest: each narrowed copy failed at least one wide run"
