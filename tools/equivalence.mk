# equivalence of a gate netlist with the RTL
# $(call equiv_check,NAME,NETLIST,REMOVED_OUTPUTS,HELD_INPUTS) runs in $(BUILD)/equiv/NAME. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real folder with its inputs copied into in/.

EQUIV_WALL_S := 1800

define equiv_check
	rm -rf $(BUILD)/equiv/$(1) && mkdir -p $(BUILD)/equiv/$(1)/in
	$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(3)) \
	  -o $(BUILD)/equiv/$(1)/in/ref.v --findings $(BUILD)/equiv/$(1)/ref.findings $(RTL) > $(BUILD)/equiv/$(1)/ref.log 2>&1
	python3 tools/strip_ports.py $(2) $(BUILD)/equiv/$(1)/in/net.v $(TOP) $(3)
	cp -r $(SYNTH_DIR)/stages $(BUILD)/equiv/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(CLOCK_PORTS))]"; \
	  echo "control_rule: off"; \
	  $(if $(4),echo "constants: {$(4)}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(BUILD)/equiv/$(1)/job.yaml
	cd "$$(readlink -f $(BUILD)/equiv/$(1))" && $(EQUIV) job.yaml > verdict.txt 2>&1; \
	  status=$$?; grep -E 'Verdict|ERROR|error' verdict.txt | tail -5; exit $$status
endef
