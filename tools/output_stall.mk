# latency after an output stall, with delayed pointer crossings: make output-stall, output-stall-60fps,
# output-stall-selftest

.PHONY: output-stall output-stall-60fps output-stall-selftest

OUTPUT_STALL_DIR = $(BUILD)/checks/output_stall
OUTPUT_STALL_BENCH := tb/output_stall_tb.sv
OUTPUT_STALL_TIMEOUT := 900
OUTPUT_STALL_GRADE := designs/dru_60fps.json

# plusargs of each case: core period and the bounds of the write and read pointer delays
OUTPUT_STALL_BASE_ARGS := +period_ns=8.417 +write_delay_ps=1500 +read_delay_ps=8417
OUTPUT_STALL_60FPS_ARGS := +period_ns=6.313 +write_delay_ps=1500 +read_delay_ps=1500
OUTPUT_STALL_SELFTEST_ARGS := +period_ns=6.313 +write_delay_ps=6313 +read_delay_ps=6313

# $(call output_stall,LOG,PLUSARGS) runs the bench and writes its exit status to LOG.status
define output_stall
	mkdir -p $(OUTPUT_STALL_DIR)
	if timeout $(OUTPUT_STALL_TIMEOUT) $(SIM_CHECK) $(RTL) $(OUTPUT_STALL_BENCH) --top output_stall_tb --seed 1 $(2) \
	  > $(1) 2>&1; then echo 0 > $(1).status; else echo $$? > $(1).status; fi
	@worst=$$(sed -n 's/^FIGURE latency_cycles //p' $(1)); \
	  grep -m 10 -E '^ERROR' $(1); \
	  if [ -n "$$worst" ]; then grep -E ": worst $$worst cycles" $(1); fi; \
	  grep -E '^BENCH|^FIGURE' $(1) || true
endef

# Both revisions' runs must pass with every check and the bound met.
define output_stall_passed
	@test "$$(cat $(1).status)" = 0 && grep -qx 'BENCH PASS' $(1) || { echo "$@: the bench failed, see $(1)"; exit 1; }
endef

output-stall: $(RTL) $(OUTPUT_STALL_BENCH)
	$(call output_stall,$(OUTPUT_STALL_DIR)/base.log,$(OUTPUT_STALL_BASE_ARGS))
	$(call output_stall_passed,$(OUTPUT_STALL_DIR)/base.log)

# the 60 fps grade, with the RTL and defines of its design description
output-stall-60fps: DESIGN_JSON = $(OUTPUT_STALL_GRADE)
output-stall-60fps: RTL = $(call design,["files"])
output-stall-60fps: DEFINES = $(call design,.get("defines") or [])
output-stall-60fps: $(OUTPUT_STALL_GRADE) $(OUTPUT_STALL_BENCH)
	$(call output_stall,$(OUTPUT_STALL_DIR)/60fps.log,$(OUTPUT_STALL_60FPS_ARGS))
	$(call output_stall_passed,$(OUTPUT_STALL_DIR)/60fps.log)

# The grade's RTL without its defines, which keeps three read pointer stages, with both crossings at the grade's
# core period, must fail on the latency alone. A compile error, a missing or misplaced result, a pointer change off
# its delay or the watchdog fails the self-test.
output-stall-selftest: DESIGN_JSON = $(OUTPUT_STALL_GRADE)
output-stall-selftest: RTL = $(call design,["files"])
output-stall-selftest: DEFINES =
output-stall-selftest: $(OUTPUT_STALL_GRADE) $(OUTPUT_STALL_BENCH)
	$(call output_stall,$(OUTPUT_STALL_DIR)/selftest.log,$(OUTPUT_STALL_SELFTEST_ARGS))
	@log=$(OUTPUT_STALL_DIR)/selftest.log; \
	  test "$$(cat $$log.status)" != 0 || { echo "$@: the bench passed"; exit 1; }; \
	  grep -qx 'BENCH FAIL' $$log || { echo "$@: the bench did not finish"; exit 1; }; \
	  ! grep -qE '^ERROR [0-9]|checks failed|watchdog' $$log || { echo "$@: the bench failed for another reason"; exit 1; }; \
	  worst=$$(sed -n 's/^FIGURE latency_cycles //p' $$log); \
	  test -n "$$worst" && test "$$worst" -gt 36 || { echo "$@: no latency above 36 cycles"; exit 1; }; \
	  echo "$@: the grade without its defines failed at $$worst cycles"
