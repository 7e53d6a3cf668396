# functional ECO (edge replication) on the routed base database

# the compact derivative's ECO revision sets these on the command line, with its own base database
ECO_BUILD ?= build/dru_eco
ECO_DESIGN ?= designs/dru_eco.json
ECO_CONFIG ?= signoff/dru_eco.toml
ECO_REMOVED ?= signoff/dru_eco_removed.toml
ECO_NAME := $(notdir $(ECO_BUILD))
ECO_BASE ?= build/dru/9_final.odb
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SOURCES := $(wildcard rtl/*.sv) tb/dru_tb.sv
ECO_COPIES := $(addprefix $(ECO_BUILD)/,$(ECO_SOURCES))
ECO_PATCHES := eco/dru_window_select.patch eco/dru_tb.patch

# proof of the base nets that the layout step may take for new nets
ECO_PROOF = python3 tools/cone_proof.py --lib $(firstword $(SLOW_LIBS)) --threads $(EQUIV_THREADS)

.PHONY: eco-rtl eco-synth eco-final eco-gds eco-equiv eco-equiv-run eco-except eco-bench eco-frozen eco-signoff \
  eco-signoff-scripts eco-targets-report eco-reset-state eco-scan-shift eco-grid eco-grid-selftest eco-views eco-clocks

# $(call corner_spefs,DATABASE) fails unless the slow and fast copies of the database's extracted wires exist and are
# not older than it, since the arrivals script reads them beside the database
corner_spefs = for corner in slow fast; do spef=$(basename $(1))_$$corner.spef; \
  test -s $$spef && ! test $(1) -nt $$spef || { echo "$$spef is missing or older than $(1)"; exit 1; }; done

# patched copies of the RTL and the testbench
$(ECO_COPIES) &: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp $(filter rtl/%,$(ECO_SOURCES)) $(ECO_BUILD)/rtl/
	cp tb/dru_tb.sv $(ECO_BUILD)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD) < $$patch || exit 1; done

eco-rtl: $(ECO_COPIES)

eco-equiv-run:
	$(call equiv_check,final,$(BUILD)/9_final.v,scan_out,scan_en: 0)

# The ECO's synthesis and equivalence check run in a make of the ECO's design, whose own rules for its build folder
# would clash with the ones below.
ifneq ($(BUILD),$(ECO_BUILD))

# synthesis of the patched RTL
$(ECO_NETLIST): $(ECO_COPIES) $(NETLIST) FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) SYNTH_BORDERS=$(SYNTH_DIR)/borders.txt

eco-synth: $(ECO_NETLIST)

# layout
$(ECO_STAMPS)/final: $(ECO_BASE) $(ECO_NETLIST) $(FUNC_SDC) flow/eco_functional.tcl flow/held_route.py flow/settings.tcl $(GRADE_SETTINGS) \
  flow/session.tcl tools/tools.mk tools/cone_proof.py FORCE
	$(call stamp)

# the change on the routed base, with every other net held for the route of the nets that it left without wire
$(ECO_BUILD)/eco_patched.def $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/eco_held.def &: $(ECO_STAMPS)/final
	rm -f $(ECO_BUILD)/eco_patched.def $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/eco_held.def
	mkdir -p $(ECO_BUILD)/logs
	BASE_DATABASE=$(ECO_BASE) DESIGN_NETLIST=$(ECO_NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(ECO_BUILD) THREADS=$(PNR_THREADS) \
	  ECO_PROOF="$(ECO_PROOF)" $(PNR) $(ECO_BUILD)/logs/eco_patch.log flow/eco_functional.tcl > /dev/null \
	  || { tail -30 $(ECO_BUILD)/logs/eco_patch.log; exit 1; }
	test -s $(ECO_BUILD)/eco_patched.def && test -s $(ECO_BUILD)/eco_nets.txt && test -s $(ECO_BUILD)/eco_held.def

$(ECO_BUILD)/held_routed.def: $(ECO_BUILD)/eco_held.def flow/held_route.tcl flow/settings.tcl flow/session.tcl
	rm -f $@
	HELD_DEF=$< ROUTED_DEF=$@ DESIGN_NETLIST= SDC_FILE= RESULTS_DIR=$(ECO_BUILD) THREADS=$(PNR_THREADS) ROUTE_DIODES=1 \
	  $(PNR) $(ECO_BUILD)/logs/held_route.log flow/held_route.tcl > /dev/null \
	  || { tail -30 $(ECO_BUILD)/logs/held_route.log; exit 1; }
	test -s $@

$(ECO_BUILD)/9_routed.def: $(ECO_BUILD)/eco_patched.def $(ECO_BUILD)/held_routed.def $(ECO_BUILD)/eco_nets.txt \
  flow/held_route.py
	python3 flow/held_route.py splice $(wordlist 1,3,$^) $@ diodes

$(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.v &: $(ECO_BUILD)/9_routed.def flow/eco_final.tcl \
  flow/session.tcl flow/final_session.tcl
	rm -f $(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.v $(ECO_BUILD)/reports/eco_repair_moved.txt
	ROUTED_DEF=$< DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(ECO_BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(ECO_BUILD)/logs/9_final.log flow/eco_final.tcl > /dev/null \
	  || { test -s $(ECO_BUILD)/reports/eco_repair_moved.txt \
	    && ROUTED_DEF=$< DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(ECO_BUILD) THREADS=$(PNR_THREADS) ECO_HOLD_BASE=1 \
	      $(PNR) $(ECO_BUILD)/logs/9_final_held_base.log flow/eco_final.tcl > /dev/null; } \
	  || { tail -30 $(ECO_BUILD)/logs/9_final.log $(ECO_BUILD)/logs/9_final_held_base.log; exit 1; }
	test -s $(ECO_BUILD)/9_final.def && test -s $(ECO_BUILD)/9_final.v

eco-final: $(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.v

$(ECO_STAMPS)/gds: $(ECO_BUILD)/9_final.def flow/gds.py flow/settings.tcl FORCE
	$(call stamp)

$(ECO_BUILD)/9_final.gds: $(ECO_STAMPS)/gds
	rm -f $@
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/9_final.def $@ > $(ECO_BUILD)/logs/9_final_gds.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/9_final_gds.log; exit 1; }

eco-gds: $(ECO_BUILD)/9_final.gds

# hand-off views
# The views rules of the Makefile run on the ECO's build folder. Its final database, DEF, netlist and GDS come from the
# rules above, so that make is told not to remake them there.
eco-views: $(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.v $(ECO_BUILD)/9_final.gds
	$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) $(addprefix -o ,$^)

# equivalence of the final netlist with the patched RTL, with shift off and without the chain outputs
$(ECO_STAMPS)/equiv: $(ECO_COPIES) $(ECO_BUILD)/9_final.v $(ECO_NETLIST) tools/equivalence.mk tools/strip_ports.py FORCE
	$(call stamp,$(SLOW_LIBS))

$(ECO_BUILD)/equiv/final.pass: $(ECO_STAMPS)/equiv
	$(MAKE) --no-print-directory eco-equiv-run BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)
	touch $@

eco-equiv: $(ECO_BUILD)/equiv/final.pass

# The cells that the ECO removes follow the base database, and its frozen check takes them from this copy.
eco-except: $(ECO_BUILD)/9_final.odb
	cp $(ECO_BUILD)/reports/eco_removed.toml $(ECO_REMOVED)

# sign-off of the ECO revision
eco-bench: $(ECO_COPIES)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/$(ECO_NAME)-bench

eco-frozen: $(ECO_BUILD)/9_final.odb $(ECO_BUILD)/9_final.def $(ECO_NETLIST)
	signoff run $(ECO_CONFIG) --only frozen,equiv --out build/signoff/$(ECO_NAME)-frozen

eco-signoff: $(ECO_NETLIST) $(ECO_BUILD)/9_final.def $(ECO_BUILD)/9_final.gds eco-views
	signoff run $(ECO_CONFIG) --out build/signoff/$(ECO_NAME) $(SIGNOFF_FLAGS)

# the project's own scripts on the ECO revision: targets report of its final database, four-state reset check of the
# patched RTL and of its final netlist, scan shift through its chains, grid, clock rules and clock arrivals
eco-signoff-scripts: eco-targets-report eco-reset-state eco-scan-shift eco-grid eco-grid-selftest eco-clock-rules \
  eco-clock-rules-selftest eco-clocks

# the supply nets' special wiring of the ECO's final DEF against the base's
eco-grid: $(BUILD)/9_final.def $(ECO_BUILD)/9_final.def tests/check_grid.py
	python3 tests/check_grid.py compare $(BUILD)/9_final.def $(ECO_BUILD)/9_final.def

# a copy of the ECO's DEF with one Metal5 strap removed must fail
eco-grid-selftest: $(BUILD)/9_final.def $(ECO_BUILD)/9_final.def tests/check_grid.py
	mkdir -p $(CHECKS_DIR)/grid
	python3 tests/check_grid.py damage $(ECO_BUILD)/9_final.def $(CHECKS_DIR)/grid/one_strap_removed.def
	if python3 tests/check_grid.py compare $(BUILD)/9_final.def $(CHECKS_DIR)/grid/one_strap_removed.def \
	  > $(CHECKS_DIR)/grid/one_strap_removed.log; then echo "eco-grid-selftest: the check passed"; exit 1; fi
	grep -E '^FAULT|^GRID' $(CHECKS_DIR)/grid/one_strap_removed.log
	grep -qx 'GRID FAIL' $(CHECKS_DIR)/grid/one_strap_removed.log
	rm -f $(CHECKS_DIR)/grid/one_strap_removed.def
	@echo "eco-grid-selftest: the copy with one strap removed failed"

# The ECO keeps the base floorplan, so the floorplan part of its targets report is the base's.
$(ECO_STAMPS)/targets: $(ECO_BUILD)/9_final.odb $(FUNC_SDC) flow/report_targets.tcl flow/settings.tcl flow/session.tcl FORCE
	$(call stamp)

$(ECO_BUILD)/reports/targets_floorplan.txt: $(BUILD)/reports/targets_floorplan.txt
	mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/reports/targets_%.txt: $(ECO_STAMPS)/targets
	rm -f $@
	mkdir -p $(ECO_BUILD)/logs
	TARGETS_PART=$* DESIGN_NETLIST=$(ECO_NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(ECO_BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(ECO_BUILD)/logs/targets_$*.log flow/report_targets.tcl > /dev/null \
	  || { tail -30 $(ECO_BUILD)/logs/targets_$*.log; exit 1; }
	test -s $@

ECO_TARGET_PARTS := floorplan final slow fast

$(ECO_BUILD)/reports/targets.rpt: $(ECO_TARGET_PARTS:%=$(ECO_BUILD)/reports/targets_%.txt) tests/targets_report.py
	python3 tests/targets_report.py $(@D) --database $(ECO_BUILD)/9_final.odb

eco-targets-report: $(ECO_BUILD)/reports/targets.rpt
	@cat $<

# clock arrivals against the base at the pins that both clock; the ECO's added and removed flops are counted
# The ECO's script extracts its final database into 9_final.spef and the corner copies that the arrivals script reads.
ECO_CLOCK_LIMIT ?= 10

$(ECO_BUILD)/reports/clock_arrivals.txt: $(ECO_BUILD)/9_final.odb flow/clock_arrivals.tcl
	$(call corner_spefs,$<)
	mkdir -p $(@D) $(ECO_BUILD)/logs
	DATABASE=$< ARRIVALS_FILE=$@ DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(ECO_BUILD) THREADS=$(PNR_THREADS) \
	  $(PNR) $(ECO_BUILD)/logs/clock_arrivals.log flow/clock_arrivals.tcl > /dev/null \
	  || { tail -30 $(ECO_BUILD)/logs/clock_arrivals.log; exit 1; }

eco-clocks: $(BUILD)/reports/clock_arrivals.txt $(ECO_BUILD)/reports/clock_arrivals.txt tests/compare_arrivals.py
	python3 tests/compare_arrivals.py $(BUILD)/reports/clock_arrivals.txt $(ECO_BUILD)/reports/clock_arrivals.txt \
	  --common --limit $(ECO_CLOCK_LIMIT) --self-test > $(ECO_BUILD)/reports/clock_arrivals.rpt; \
	  status=$$?; cat $(ECO_BUILD)/reports/clock_arrivals.rpt; exit $$status

eco-reset-state: $(ECO_COPIES) $(ECO_BUILD)/9_final.v tb/reset_state_tb.sv
	$(call reset_state,$(filter $(ECO_BUILD)/rtl/%,$(ECO_COPIES)),$(CHECKS_DIR)/reset/eco_rtl.log)
	$(call reset_state,$(ECO_BUILD)/9_final.v,$(CHECKS_DIR)/reset/eco_final.log)

eco-scan-shift: $(ECO_BUILD)/9_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_BUILD)/9_final.v SCAN_DIR=$(CHECKS_DIR)/scan/eco_9_final

endif
