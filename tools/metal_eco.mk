# metal-only ECO (invalid_code register) on the routed base database

METAL_BUILD := build/dru_metal_eco
METAL_DESIGN := designs/dru_metal_eco.json
METAL_CONFIG := signoff/dru_metal_eco.toml
METAL_SOURCES := $(wildcard rtl/*.sv) tb/dru_tb.sv
METAL_COPIES := $(addprefix $(METAL_BUILD)/,$(METAL_SOURCES))
METAL_PATCHES := $(wildcard eco/dru_invalid_code.patch eco/dru_invalid_code_tb.patch)

.PHONY: metal-eco-rtl

# patched copies of the RTL and the testbench
$(METAL_COPIES) &: $(METAL_SOURCES) $(METAL_PATCHES)
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb
	mkdir -p $(METAL_BUILD)/rtl $(METAL_BUILD)/tb
	cp $(filter rtl/%,$(METAL_SOURCES)) $(METAL_BUILD)/rtl/
	cp tb/dru_tb.sv $(METAL_BUILD)/tb/
	for patch in $(METAL_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(METAL_BUILD) < $$patch || exit 1; done

metal-eco-rtl: $(METAL_COPIES)

METAL_BASE ?= $(BUILD)/9_final.odb
METAL_BASE_DEF ?= $(BUILD)/9_final.def
METAL_NETLIST := $(METAL_BUILD)/synth/$(TOP).v
METAL_STAMPS := $(METAL_BUILD)/stamps
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: metal-eco-synth metal-eco-final metal-eco-gds metal-eco-held metal-eco-held-selftest metal-eco-masks \
  metal-eco-clocks metal-eco-views metal-eco-equiv metal-eco-equiv-run metal-eco-signoff metal-eco-signoff-scripts \
  metal-eco-targets-report metal-eco-reset-state metal-eco-scan-shift

metal-eco-equiv-run:
	$(call equiv_check,final,$(BUILD)/9_final.v,scan_out,scan_en: 0)

# The revision's synthesis and equivalence check run in a make of its own design.
ifneq ($(BUILD),$(METAL_BUILD))

# synthesis of the patched RTL, for the equivalence checks only: the layout is rewired from spare cells
$(METAL_NETLIST): $(METAL_COPIES) $(NETLIST) FORCE
	$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN) SYNTH_BORDERS=$(SYNTH_DIR)/borders.txt

metal-eco-synth: $(METAL_NETLIST)

# rewiring of spare cells on the routed base, and the nets that it changes
$(METAL_STAMPS)/patch: $(METAL_BASE) flow/metal_eco.tcl flow/settings.tcl tools/tools.mk FORCE
	$(call stamp)

$(METAL_BUILD)/eco_patched.def $(METAL_BUILD)/eco_nets.txt &: $(METAL_STAMPS)/patch
	rm -f $(METAL_BUILD)/eco_patched.def $(METAL_BUILD)/eco_nets.txt
	mkdir -p $(METAL_BUILD)/logs
	BASE_DATABASE=$(METAL_BASE) DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(METAL_BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(METAL_BUILD)/logs/eco_patch.log flow/metal_eco.tcl > /dev/null \
	  || { tail -30 $(METAL_BUILD)/logs/eco_patch.log; exit 1; }
	test -s $(METAL_BUILD)/eco_patched.def && test -s $(METAL_BUILD)/eco_nets.txt

# only the changed nets are routed, every other net held as special wiring, and their wires are spliced back
$(METAL_BUILD)/held.def: $(METAL_BUILD)/eco_patched.def $(METAL_BUILD)/eco_nets.txt flow/held_route.py
	python3 flow/held_route.py hold $(METAL_BUILD)/eco_patched.def $(METAL_BUILD)/eco_nets.txt $@

$(METAL_BUILD)/held_routed.def: $(METAL_BUILD)/held.def flow/held_route.tcl flow/settings.tcl flow/session.tcl
	rm -f $@
	HELD_DEF=$< ROUTED_DEF=$@ DESIGN_NETLIST= SDC_FILE= RESULTS_DIR=$(METAL_BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(METAL_BUILD)/logs/held_route.log flow/held_route.tcl > /dev/null \
	  || { tail -30 $(METAL_BUILD)/logs/held_route.log; exit 1; }
	test -s $@

$(METAL_BUILD)/9_routed.def: $(METAL_BUILD)/eco_patched.def $(METAL_BUILD)/held_routed.def $(METAL_BUILD)/eco_nets.txt
	python3 flow/held_route.py splice $^ $@

$(METAL_BUILD)/9_final.odb $(METAL_BUILD)/9_final.def $(METAL_BUILD)/9_final.v &: $(METAL_BUILD)/9_routed.def \
  flow/metal_eco_final.tcl flow/session.tcl flow/final_session.tcl
	rm -f $(METAL_BUILD)/9_final.odb $(METAL_BUILD)/9_final.def $(METAL_BUILD)/9_final.v
	ROUTED_DEF=$< DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(METAL_BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(METAL_BUILD)/logs/9_final.log flow/metal_eco_final.tcl > /dev/null \
	  || { tail -30 $(METAL_BUILD)/logs/9_final.log; exit 1; }
	test -s $(METAL_BUILD)/9_final.def && test -s $(METAL_BUILD)/9_final.v

metal-eco-final: $(METAL_BUILD)/9_final.odb $(METAL_BUILD)/9_final.def $(METAL_BUILD)/9_final.v

$(METAL_BUILD)/9_final.gds: $(METAL_BUILD)/9_final.def flow/gds.py
	rm -f $@
	$(PYTHON_EXE) flow/gds.py $< $@ > $(METAL_BUILD)/logs/9_final_gds.log 2>&1 \
	  || { tail -30 $(METAL_BUILD)/logs/9_final_gds.log; exit 1; }

metal-eco-gds: $(METAL_BUILD)/9_final.gds

# every net that the change does not list keeps its wiring, and every cell its master and place
metal-eco-held: $(METAL_BASE_DEF) $(METAL_BUILD)/9_final.def $(METAL_BUILD)/eco_nets.txt flow/held_route.py
	python3 flow/held_route.py compare $(METAL_BASE_DEF) $(METAL_BUILD)/9_final.def $(METAL_BUILD)/eco_nets.txt

# a copy with one held segment moved by a track must fail
metal-eco-held-selftest: $(METAL_BASE_DEF) $(METAL_BUILD)/9_final.def $(METAL_BUILD)/eco_nets.txt flow/held_route.py
	mkdir -p $(CHECKS_DIR)/held
	python3 -c 'import re,sys; text = open(sys.argv[1]).read(); \
	  match = re.search(r"\n    - (?!invalid_code)\S+ .*?\n      \+ ROUTED Metal(\d) \( (\d+) (\d+) \)", text); \
	  at = match.start(3); open(sys.argv[2], "w").write(text[:at] + str(int(match.group(3)) + 480) + text[at + len(match.group(3)):])' \
	  $(METAL_BUILD)/9_final.def $(CHECKS_DIR)/held/one_segment_moved.def
	if python3 flow/held_route.py compare $(METAL_BASE_DEF) $(CHECKS_DIR)/held/one_segment_moved.def \
	  $(METAL_BUILD)/eco_nets.txt > $(CHECKS_DIR)/held/one_segment_moved.log 2>&1; then \
	  echo "metal-eco-held-selftest: the compare passed"; exit 1; fi
	tail -3 $(CHECKS_DIR)/held/one_segment_moved.log
	rm -f $(CHECKS_DIR)/held/one_segment_moved.def
	@echo "metal-eco-held-selftest: the copy with one held segment moved failed"

# the mask layers that the change costs, against the base's GDS
metal-eco-masks: $(BUILD)/9_final.gds $(METAL_BUILD)/9_final.gds flow/mask_layers.py
	mkdir -p $(METAL_BUILD)/reports
	$(PYTHON_EXE) flow/mask_layers.py $(BUILD)/9_final.gds $(METAL_BUILD)/9_final.gds \
	  $(METAL_BUILD)/reports/mask_layers.rpt --layers $(LAYER_PROPERTIES)

# clock arrivals at every register, before and after the change
$(BUILD)/reports/clock_arrivals.txt: $(BUILD)/9_final.odb flow/clock_arrivals.tcl
	$(call corner_spefs,$<)
	mkdir -p $(@D) $(BUILD)/logs
	DATABASE=$< ARRIVALS_FILE=$@ DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(BUILD)/logs/clock_arrivals.log flow/clock_arrivals.tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/clock_arrivals.log; exit 1; }

$(METAL_BUILD)/reports/clock_arrivals.txt: $(METAL_BUILD)/9_final.odb flow/clock_arrivals.tcl
	$(call corner_spefs,$<)
	mkdir -p $(@D) $(METAL_BUILD)/logs
	DATABASE=$< ARRIVALS_FILE=$@ DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(METAL_BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(METAL_BUILD)/logs/clock_arrivals.log flow/clock_arrivals.tcl > /dev/null \
	  || { tail -30 $(METAL_BUILD)/logs/clock_arrivals.log; exit 1; }

# no arrival may move by more than 10 ps; the report is written first, so that a failing compare fails the target
metal-eco-clocks: $(BUILD)/reports/clock_arrivals.txt $(METAL_BUILD)/reports/clock_arrivals.txt tests/compare_arrivals.py
	python3 tests/compare_arrivals.py $(BUILD)/reports/clock_arrivals.txt $(METAL_BUILD)/reports/clock_arrivals.txt \
	  --limit 10 --self-test > $(METAL_BUILD)/reports/clock_arrivals.rpt; \
	  status=$$?; cat $(METAL_BUILD)/reports/clock_arrivals.rpt; exit $$status

# hand-off views, made by the views rules on the revision's build folder
metal-eco-views: $(METAL_BUILD)/9_final.odb $(METAL_BUILD)/9_final.def $(METAL_BUILD)/9_final.v $(METAL_BUILD)/9_final.gds
	$(MAKE) --no-print-directory views BUILD=$(METAL_BUILD) $(addprefix -o ,$^)

# equivalence of the final netlist with the patched RTL, with shift off and without the chain outputs
$(METAL_STAMPS)/equiv: $(METAL_COPIES) $(METAL_BUILD)/9_final.v $(METAL_NETLIST) tools/equivalence.mk tools/strip_ports.py FORCE
	$(call stamp,$(SLOW_LIBS))

$(METAL_BUILD)/equiv/final.pass: $(METAL_STAMPS)/equiv
	$(MAKE) --no-print-directory metal-eco-equiv-run BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_DESIGN)
	touch $@

metal-eco-equiv: $(METAL_BUILD)/equiv/final.pass

metal-eco-signoff: $(METAL_NETLIST) $(METAL_BUILD)/9_final.def $(METAL_BUILD)/9_final.gds metal-eco-views
	signoff run $(METAL_CONFIG) --out build/signoff/dru_metal_eco $(SIGNOFF_FLAGS)

# the project's own scripts on the revision: held wiring, mask layers, clock arrivals and rules, targets report,
# four-state reset check of the patched RTL and of the final netlist, and scan shift through the chains
metal-eco-signoff-scripts: metal-eco-held metal-eco-held-selftest metal-eco-masks metal-eco-clocks \
  metal-eco-clock-rules metal-eco-clock-rules-selftest metal-eco-targets-report metal-eco-reset-state \
  metal-eco-scan-shift

$(METAL_STAMPS)/targets: $(METAL_BUILD)/9_final.odb $(FUNC_SDC) flow/report_targets.tcl flow/settings.tcl flow/session.tcl FORCE
	$(call stamp)

$(METAL_BUILD)/reports/targets_floorplan.txt: $(BUILD)/reports/targets_floorplan.txt
	mkdir -p $(@D)
	cp $< $@

$(METAL_BUILD)/reports/targets_%.txt: $(METAL_STAMPS)/targets
	rm -f $@
	mkdir -p $(METAL_BUILD)/logs
	TARGETS_PART=$* DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(METAL_BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(METAL_BUILD)/logs/targets_$*.log flow/report_targets.tcl > /dev/null \
	  || { tail -30 $(METAL_BUILD)/logs/targets_$*.log; exit 1; }
	test -s $@

$(METAL_BUILD)/reports/targets.rpt: $(ECO_TARGET_PARTS:%=$(METAL_BUILD)/reports/targets_%.txt) tests/targets_report.py
	python3 tests/targets_report.py $(@D) --database $(METAL_BUILD)/9_final.odb

metal-eco-targets-report: $(METAL_BUILD)/reports/targets.rpt
	@cat $<

metal-eco-reset-state: $(METAL_COPIES) $(METAL_BUILD)/9_final.v tb/reset_state_tb.sv
	$(call reset_state,$(filter $(METAL_BUILD)/rtl/%,$(METAL_COPIES)),$(CHECKS_DIR)/reset/metal_eco_rtl.log)
	$(call reset_state,$(METAL_BUILD)/9_final.v,$(CHECKS_DIR)/reset/metal_eco_final.log)

metal-eco-scan-shift: $(METAL_BUILD)/9_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_BUILD)/9_final.v SCAN_DIR=$(CHECKS_DIR)/scan/metal_eco_9_final

endif
