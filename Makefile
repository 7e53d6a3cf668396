include tools/tools.mk

DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/dru.toml
BUILD ?= build/dru
TOP := dru

FUNC_SDC := constraints/dru_func.sdc
SHIFT_SDC := constraints/dru_shift.sdc

# a speed grade's own flow settings, read after flow/settings.tcl; none for the 118.8 MHz revisions
GRADE_SETTINGS ?=
export GRADE_SETTINGS
# the pins that the floorplan keeps: release 1.2's for the base, the base's own floorplan for a grade
PIN_REFERENCE ?= flow/pins_release_1_2.def
export PIN_REFERENCE
PICTURE_FILE ?= doc/images/routed.png
PLACED_PICTURE_FILE ?= doc/images/placed.png

comma := ,
empty :=
space := $(empty) $(empty)

# design description
design = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
RTL := $(call design,["files"])
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
BENCH_TOP := $(call design,["bench"]["top"])
BENCH_FILES := $(call design,["bench"]["files"])
BENCH_DATA := $(call design,["bench"]["data"])
MACROS := $(call design,["macros"])
DEFINES := $(call design,.get("defines") or [])

# slow corner views, for the equivalence check: the platform's, and the kit's where the platform has none
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(KIT)/sg13g2_sram/$(1))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(call macro_view,lib/$(macro)_slow_1p08V_125C.lib))

# simulation models of the cells and macros that the RTL instantiates
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

include tools/equivalence.mk

.PHONY: all versions synth floorplan scan pdn spares place cts route eco shift-eco reset-copy fill final gds routed-picture placed-picture equiv equiv-synth early bench mutants sim check-floorplan check-selects ci signoff signoff-base signoff-scripts clean FORCE
.DELETE_ON_ERROR:

all: place

versions:
	@$(TOOL_VERSIONS); signoff --version

# content stamps
# The checkout is laid anew each session while build/ stays, so stages follow the content of their inputs, not their
# dates. A stamp holds the tool versions, the settings and the md5 of every input, and is rewritten only when that
# text changes.
STAMPS := $(BUILD)/stamps

define stamp
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); echo '$(1)'; md5sum $(filter-out FORCE,$^); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(STAMPS)/synth: $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_BORDERS) FORCE
	$(call stamp,top=$(TOP)$(if $(DEFINES), defines=$(DEFINES)))

$(NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call SYNTH,$(SYNTH_DIR)) $(FUNC_SDC) $(TOP) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

synth: $(NETLIST)

# layout stages
# Each stage script reads its inputs and writes its database in RESULTS_DIR.
FLOW_STAGES := floorplan scan_swap pdn spares place cts route timing_eco shift_eco reset_copy fill final
# settings that every layout stage reads; a script that no stage sources stays out, so that editing it reruns nothing
FLOW_COMMON := flow/settings.tcl $(GRADE_SETTINGS)

define layout
	mkdir -p $(BUILD)/logs
	DESIGN_NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) THREADS=$(PNR_THREADS) $(PNR) $(BUILD)/logs/$(1).log flow/$(2).tcl > /dev/null \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	test -s $@
endef

$(STAMPS)/floorplan: $(NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(FLOW_COMMON) $(PIN_REFERENCE) tools/tools.mk FORCE
	$(call stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -f $@
	$(call layout,2_floorplan,floorplan)

$(STAMPS)/scan: $(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/3_scan.odb: $(STAMPS)/scan
	rm -f $@
	$(call layout,3_scan,scan_swap)

$(STAMPS)/pdn: $(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn
	rm -f $@
	$(call layout,4_pdn,pdn)

$(STAMPS)/spares: $(BUILD)/4_pdn.odb flow/spares.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/4_spares.odb: $(STAMPS)/spares
	rm -f $@
	$(call layout,4_spares,spares)

$(STAMPS)/place: $(BUILD)/4_spares.odb flow/place.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/5_place.odb $(BUILD)/5_place.def &: $(STAMPS)/place
	rm -f $(BUILD)/5_place.odb $(BUILD)/5_place.def
	$(call layout,5_place,place)
	test -s $(BUILD)/5_place.def

# clock tree, routing, timing ECO, fill and final database
$(STAMPS)/cts: $(BUILD)/5_place.odb $(FUNC_SDC) flow/cts.tcl flow/session.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/6_cts.odb: $(STAMPS)/cts
	rm -f $@
	$(call layout,6_cts,cts)

$(STAMPS)/route: $(BUILD)/6_cts.odb $(FUNC_SDC) flow/route.tcl flow/session.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/7_route.odb: $(STAMPS)/route
	rm -f $@
	$(call layout,7_route,route)

$(STAMPS)/eco: $(BUILD)/7_route.odb $(FUNC_SDC) flow/timing_eco.tcl flow/session.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/7_eco.odb: $(STAMPS)/eco
	rm -f $@
	$(call layout,7_eco,timing_eco)

$(STAMPS)/shift: $(BUILD)/7_eco.odb $(SHIFT_SDC) flow/shift_eco.tcl flow/session.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/7_shift.odb: $(STAMPS)/shift
	rm -f $@
	$(call layout,7_shift,shift_eco)

$(STAMPS)/reset_copy: $(BUILD)/7_shift.odb $(FUNC_SDC) $(SHIFT_SDC) flow/reset_copy.tcl flow/reset_copy_check.tcl \
  flow/session.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

# the output reset copy against its bound, then hold in scan shift in a session of its own
$(BUILD)/7_reset.odb: export SHIFT_SDC_FILE = $(SHIFT_SDC)
$(BUILD)/7_reset.odb: $(STAMPS)/reset_copy
	rm -f $@
	$(call layout,7_reset,reset_copy)
	$(call layout,7_reset_check,reset_copy_check)

$(STAMPS)/fill: $(BUILD)/7_reset.odb flow/fill.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/8_fill.odb: $(STAMPS)/fill
	rm -f $@
	$(call layout,8_fill,fill)

$(STAMPS)/final: $(BUILD)/8_fill.odb $(FUNC_SDC) flow/final.tcl flow/session.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

$(BUILD)/9_final.odb $(BUILD)/9_final.def $(BUILD)/9_final.v &: $(STAMPS)/final
	rm -f $(BUILD)/9_final.odb $(BUILD)/9_final.def $(BUILD)/9_final.v
	$(call layout,9_final,final)
	test -s $(BUILD)/9_final.def && test -s $(BUILD)/9_final.v

# GDS, from the final DEF with the kit's layouts of the cells and SRAMs
PYTHON_EXE ?= python3

$(STAMPS)/gds: $(BUILD)/9_final.def flow/gds.py flow/settings.tcl FORCE
	$(call stamp)

$(BUILD)/9_final.gds: $(STAMPS)/gds
	rm -f $@
	$(PYTHON_EXE) flow/gds.py $(BUILD)/9_final.def $@ > $(BUILD)/logs/9_final_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/9_final_gds.log; exit 1; }

floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
spares: $(BUILD)/4_spares.odb
place: $(BUILD)/5_place.odb $(BUILD)/5_place.def
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
shift-eco: $(BUILD)/7_shift.odb
reset-copy: $(BUILD)/7_reset.odb
fill: $(BUILD)/8_fill.odb
final: $(BUILD)/9_final.odb $(BUILD)/9_final.def $(BUILD)/9_final.v
gds: $(BUILD)/9_final.gds

# picture of the routed layout, drawn by OpenROAD from the final DEF
routed-picture: $(BUILD)/9_final.def
	DESIGN_NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) PICTURE_DEF=$< PICTURE_FILE=$(PICTURE_FILE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(PNR_THREADS) flow/picture.tcl

# picture of the placed layout, from the placement DEF
placed-picture: $(BUILD)/5_place.def
	DESIGN_NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) PICTURE_DEF=$< PICTURE_FILE=$(PLACED_PICTURE_FILE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(PNR_THREADS) flow/picture.tcl

# the window select registers that the functional ECO changes stay apart through synthesis
check-selects: $(NETLIST)
	python3 tests/check_selects.py $(NETLIST) --self-test

# Each revision is held to the outline target of its own limits. The self-test also checks the floorplan against a
# revision with another outline, which it must fail.
OTHER_OUTLINE_CONFIG ?= signoff/dru_compact.toml

check-floorplan: $(BUILD)/5_place.def
	RESULTS_DIR=$(BUILD) python3 flow/check_floorplan.py --config $(SIGNOFF_CONFIG) --self-test \
	  --other-config $(OTHER_OUTLINE_CONFIG)

# the floorplan document's tables of the revision that the settings name, generated from its floorplan DEF: make
# macro-table writes them again
.PHONY: macro-table check-macro-table mouth-table check-mouth-table
macro-table: $(BUILD)/2_floorplan.odb
	RESULTS_DIR=$(BUILD) python3 flow/macro_table.py

check-macro-table: $(BUILD)/2_floorplan.odb
	RESULTS_DIR=$(BUILD) python3 flow/macro_table.py --check --self-test

# the channel mouth budget as well, from the routed design's report, outside CI since CI stops at placement
mouth-table: $(BUILD)/7_route.odb
	RESULTS_DIR=$(BUILD) python3 flow/macro_table.py --mouths

check-mouth-table: $(BUILD)/7_route.odb
	RESULTS_DIR=$(BUILD) python3 flow/macro_table.py --mouths --check --self-test

# equivalence
# The placed netlist has scan: it is compared with shift off, without the chain outputs that the RTL ties low.
PLACED_NETLIST := $(BUILD)/equiv/5_place.v

$(PLACED_NETLIST): $(BUILD)/5_place.odb tools/placed_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$(BUILD)/5_place.odb NETLIST_OUT=$@ $(PNR) $(BUILD)/logs/5_place_netlist.log tools/placed_netlist.tcl > /dev/null

$(STAMPS)/equiv: $(RTL) $(PLACED_NETLIST) $(NETLIST) tools/equivalence.mk tools/strip_ports.py FORCE
	$(call stamp,$(SLOW_LIBS))

$(BUILD)/equiv/placed.pass: $(STAMPS)/equiv
	$(call equiv_check,placed,$(PLACED_NETLIST),scan_out,scan_en: 0)
	touch $@

$(STAMPS)/equiv-synth: $(RTL) $(NETLIST) tools/equivalence.mk tools/strip_ports.py FORCE
	$(call stamp,$(SLOW_LIBS))

$(BUILD)/equiv/synth.pass: $(STAMPS)/equiv-synth
	$(call equiv_check,synth,$(NETLIST),,)
	touch $@

equiv: $(BUILD)/equiv/placed.pass
equiv-synth: $(BUILD)/equiv/synth.pass

# sign-off checks
SIGNOFF_FILES := $(SIGNOFF_CONFIG) $(wildcard signoff/*.limits.toml signoff/pending) $(DESIGN_JSON)

$(STAMPS)/early: $(BUILD)/5_place.def $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_FILES) FORCE
	$(call stamp)

$(BUILD)/early.pass: $(STAMPS)/early
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_place.def
	touch $@

early: $(BUILD)/early.pass

$(STAMPS)/bench: $(RTL) $(BENCH_FILES) $(shell find $(BENCH_DATA) -type f 2>/dev/null) $(SIGNOFF_FILES) FORCE
	$(call stamp)

# sign-off's report folders of the testbench checks, which a revision with a testbench of its own sets apart
BENCH_OUT ?= build/signoff/bench
MUTANTS_OUT ?= build/signoff/mutants

$(BUILD)/bench.pass: $(STAMPS)/bench
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BENCH_OUT)
	touch $@

bench: $(BUILD)/bench.pass

# mutants, on the same inputs as the testbench runs
$(BUILD)/mutants.pass: $(STAMPS)/bench
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(MUTANTS_OUT)
	touch $@

mutants: $(BUILD)/mutants.pass

# the testbench alone, for quick work: make sim TEST=random SEED=3
TEST ?= workload
SEED ?= 1

sim:
	$(SIM) -DFUNCTIONAL -nospecify $(SIM_MODELS) $(RTL) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SEED) +test=$(TEST) +seed=$(SEED)

# scan shift and reset state simulations
include tools/checks.mk

# checker bench of the right rows' read reuse, and its faulty copies
include tools/reuse.mk

# enable rates of the clock gates on the workload
include tools/gate_rates.mk

# self-tests of the wide-line derivative's testbench: make wide-line-rate-selftest, wide-narrow-selftest
include tools/wide_bench.mk

# latency after an output stall with the pointer crossings delayed up to their bounds, at both core clocks
include tools/output_stall.mk

# functional ECO
include tools/eco.mk

# metal-only ECO
include tools/metal_eco.mk

# clock nets that gained coupling in the metal-only ECO, and the rerouted nets beside them
.PHONY: metal-eco-coupling
metal-eco-coupling: $(BUILD)/9_final.def $(METAL_BUILD)/9_final.def $(METAL_BUILD)/eco_nets.txt tests/clock_coupling.py
	python3 tests/clock_coupling.py $(BUILD)/9_final.spef $(METAL_BUILD)/9_final.spef $(BUILD)/9_final.def \
	  $(METAL_BUILD)/eco_nets.txt --self-test > $(METAL_BUILD)/reports/clock_coupling.rpt; \
	  status=$$?; cat $(METAL_BUILD)/reports/clock_coupling.rpt; exit $$status

# non-default rules of the clock nets on a final DEF, with the views that the flow reads
CLOCK_RULE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef)

# $(call clock_rules,DEF,REPORT) and $(call clock_rules_selftest,DEF,FOLDER)
# The self-test's copy in FOLDER has the rule taken off one leaf and clock_2s on one trunk net, and must fail on both.
clock_rules = python3 tests/clock_rules.py $(1) --lef $(CLOCK_RULE_LEFS) --report $(2)
clock_rules_selftest = mkdir -p $(2) && python3 tests/clock_rules.py $(1) --lef $(CLOCK_RULE_LEFS) \
  --self-test $(2)/one_rule_off_one_swapped.def --report $(2)/clock_rules_selftest.rpt

.PHONY: clock-rules clock-rules-selftest eco-clock-rules eco-clock-rules-selftest metal-eco-clock-rules \
  metal-eco-clock-rules-selftest

clock-rules: $(BUILD)/9_final.def tests/clock_rules.py
	$(call clock_rules,$<,$(BUILD)/reports/clock_rules.rpt)

clock-rules-selftest: $(BUILD)/9_final.def tests/clock_rules.py
	$(call clock_rules_selftest,$<,$(CHECKS_DIR)/clock_rules/$(notdir $(BUILD)))

eco-clock-rules: $(ECO_BUILD)/9_final.def tests/clock_rules.py
	$(call clock_rules,$<,$(ECO_BUILD)/reports/clock_rules.rpt)

eco-clock-rules-selftest: $(ECO_BUILD)/9_final.def tests/clock_rules.py
	$(call clock_rules_selftest,$<,$(CHECKS_DIR)/clock_rules/$(ECO_NAME))

metal-eco-clock-rules: $(METAL_BUILD)/9_final.def tests/clock_rules.py
	$(call clock_rules,$<,$(METAL_BUILD)/reports/clock_rules.rpt)

metal-eco-clock-rules-selftest: $(METAL_BUILD)/9_final.def tests/clock_rules.py
	$(call clock_rules_selftest,$<,$(CHECKS_DIR)/clock_rules/$(notdir $(METAL_BUILD)))

# synthesized netlists of the six released revisions against their recorded checksums
NETLIST_RECORD := tests/netlist_checksums.txt
NETLIST_SCRATCH := $(CHECKS_DIR)/netlists

.PHONY: check-netlists check-netlists-selftest output-stall-checks

check-netlists: $(NETLIST) $(ECO_NETLIST) $(METAL_NETLIST) $(NETLIST_RECORD) tests/netlist_checksums.py
	$(MAKE) --no-print-directory synth $(GRADE_60FPS)
	$(MAKE) --no-print-directory synth eco-synth $(COMPACT)
	python3 tests/netlist_checksums.py check build $(NETLIST_RECORD)

# the base synthesized from a copy of the RTL with one operator changed, and a folder without the grade's netlist,
# must both fail
check-netlists-selftest: $(NETLIST) $(ECO_NETLIST) $(METAL_NETLIST) $(NETLIST_RECORD) tests/netlist_checksums.py
	$(MAKE) --no-print-directory synth $(GRADE_60FPS)
	$(MAKE) --no-print-directory synth eco-synth $(COMPACT)
	python3 tests/netlist_checksums.py changed-rtl $(DESIGN_JSON) $(NETLIST_SCRATCH)
	$(MAKE) --no-print-directory synth BUILD=$(NETLIST_SCRATCH) DESIGN_JSON=$(NETLIST_SCRATCH)/design.json
	python3 tests/netlist_checksums.py self-test build $(NETLIST_RECORD) $(NETLIST_SCRATCH)/synth/$(TOP).v \
	  $(NETLIST_SCRATCH)

# continuous integration
# the three output stall runs take about 2 minutes each and go side by side
output-stall-checks:
	$(MAKE) --no-print-directory -j3 output-stall output-stall-60fps output-stall-selftest

CI_STEPS := bench mutants reuse-check reuse-check-selftest output-stall-checks synth check-selects place check-floorplan check-macro-table early equiv reset-state scan-shift ci-60fps ci-compact check-netlists check-netlists-selftest ci-wide-bench ci-wide

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# hand-off views of the final database
# Each corner's timing views and parasitics come from a session with only that corner's libraries loaded, so that no
# other corner's delays reach its views.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
mode_sdc = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))

.PHONY: views targets-report

$(STAMPS)/views: $(BUILD)/9_final.odb $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl flow/abstract.tcl flow/handoff_sdc.tcl \
  flow/settings.tcl flow/session.tcl $(GRADE_SETTINGS) FORCE
	$(call stamp)

$(STAMPS)/view-copies: $(BUILD)/9_final.v $(BUILD)/9_final.gds FORCE
	$(call stamp)

# timing views and parasitics
$(VIEWS)/$(TOP)_func_%.lib $(VIEWS)/$(TOP)_%.spef: export VIEW_CORNER = $*
$(VIEWS)/$(TOP)_func_%.lib $(VIEWS)/$(TOP)_%.spef: export VIEW_MODE = func
$(VIEWS)/$(TOP)_func_%.lib $(VIEWS)/$(TOP)_%.spef: export VIEW_SDC = $(FUNC_SDC)
$(VIEWS)/$(TOP)_func_%.lib $(VIEWS)/$(TOP)_%.spef: $(STAMPS)/views
	rm -f $(VIEWS)/$(TOP)_func_$*.lib $(VIEWS)/$(TOP)_$*.spef
	$(call layout,views_func_$*,views)
	test -s $(VIEWS)/$(TOP)_func_$*.lib && test -s $(VIEWS)/$(TOP)_$*.spef

$(VIEWS)/$(TOP)_shift_%.lib: export VIEW_CORNER = $*
$(VIEWS)/$(TOP)_shift_%.lib: export VIEW_MODE = shift
$(VIEWS)/$(TOP)_shift_%.lib: export VIEW_SDC = $(SHIFT_SDC)
$(VIEWS)/$(TOP)_shift_%.lib: $(VIEWS)/$(TOP)_%.spef
	rm -f $@
	$(call layout,views_shift_$*,views)

# constraints of each mode, with the reference pins resolved on this database
$(VIEWS)/$(TOP)_%.sdc: export VIEW_MODE = $*
$(VIEWS)/$(TOP)_%.sdc: export VIEW_SDC = $(call mode_sdc,$*)
$(VIEWS)/$(TOP)_%.sdc: $(STAMPS)/views $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef) $(VIEWS)/$(TOP).v
	rm -f $@
	mkdir -p $(BUILD)/logs
	DESIGN_NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) \
	  sta -no_init -exit -threads $(PNR_THREADS) flow/handoff_sdc.tcl > $(BUILD)/logs/views_sdc_$*.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/views_sdc_$*.log; exit 1; }
	test -s $@

$(VIEWS)/$(TOP).lef: $(STAMPS)/views
	rm -f $@
	$(call layout,views_abstract,abstract)

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).gds &: $(STAMPS)/view-copies
	mkdir -p $(VIEWS)
	cp $(BUILD)/9_final.v $(VIEWS)/$(TOP).v
	cp $(BUILD)/9_final.gds $(VIEWS)/$(TOP).gds

VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%_$(corner).lib)) \
  $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc)

# Each mode's constraints are read back at every corner, in a timing session with only that corner's cell and SRAM
# libraries and without the sign-off installation. The kit has the SRAMs' fast view at -55 C only.
corner_libraries = --liberty $(1) $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(2).lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(3).lib)
VIEW_LIBRARIES := $(call corner_libraries,slow,slow_1p08V_125C,slow_1p08V_125C) \
  $(call corner_libraries,typical,typ_1p20V_25C,typ_1p20V_25C) \
  $(call corner_libraries,fast,fast_1p32V_m40C,fast_1p32V_m55C)

# files of earlier view names are removed, since the chip takes the whole folder
$(BUILD)/views.pass: $(VIEW_FILES) tests/check_views.py
	rm -f $(filter-out $(VIEW_FILES),$(wildcard $(VIEWS)/*))
	python3 tests/check_views.py $(VIEWS) $(BUILD)/9_final.v --gds $(BUILD)/9_final.gds \
	  $(foreach mode,$(VIEW_MODES),--constraints $(mode) $(call mode_sdc,$(mode))) $(VIEW_LIBRARIES) --self-test
	$(call SCAN_CHAINS,trace $(VIEWS)/$(TOP).v) > $(BUILD)/reports/views_chains.txt \
	  || { cat $(BUILD)/reports/views_chains.txt; exit 1; }
	tail -2 $(BUILD)/reports/views_chains.txt
	touch $@

views: $(BUILD)/views.pass

# peak power and static drop on the full-rate run
include tools/peak.mk

# static drop at sign-off's own instance power, with the cells' supply pins as drawn and cut to the rail
# The drawn solve must give sign-off's drop, which shows that sources, resistances and power are read alike. The
# rail solve is the project's reading (run record Peak power, section Drop against sign-off).
SIGNOFF_REPORTS ?= build/signoff/$(TOP)
AGREE_DIR := $(BUILD)/peak/agreement

.PHONY: peak-drop-agreement peak-drop-agreement-selftest

$(AGREE_DIR)/%/power.log: $(BUILD)/9_final.def $(SIGNOFF_REPORTS)/power/instances.tsv flow/peak_power.tcl flow/settings.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	POWER_DIR=$(@D) DEF_FILE=$(BUILD)/9_final.def INSTANCE_POWER=$(SIGNOFF_REPORTS)/power/instances.tsv PIN_SHAPES=$* \
	  DESIGN_NETLIST= SDC_FILE=$(FUNC_SDC) RESULTS_DIR=$(BUILD) THREADS=$(PNR_THREADS) \
	  openroad -exit -no_splash -threads $(PNR_THREADS) -log $(@D)/run.log flow/peak_power.tcl > /dev/null \
	  || { tail -30 $(@D)/run.log; exit 1; }
	mv $(@D)/run.log $@

peak-drop-agreement: $(AGREE_DIR)/drawn/power.log $(AGREE_DIR)/rail/power.log $(SIGNOFF_REPORTS)/report.json \
  tests/peak_power.py
	python3 tests/peak_power.py agree $(AGREE_DIR) --signoff $(SIGNOFF_REPORTS)/report.json \
	  --report $(AGREE_DIR)/agreement.rpt

# damaged copies of the logs and of sign-off's report must each fail the agreement
peak-drop-agreement-selftest: $(AGREE_DIR)/drawn/power.log $(AGREE_DIR)/rail/power.log $(SIGNOFF_REPORTS)/report.json \
  tests/peak_power.py
	python3 tests/peak_power.py agree-selftest $(AGREE_DIR) --signoff $(SIGNOFF_REPORTS)/report.json \
	  --scratch $(AGREE_DIR)/selftest

# targets that sign-off does not measure, from the floorplan and final databases and one session for each corner
TARGET_PARTS := floorplan final slow fast

$(STAMPS)/targets: $(BUILD)/2_floorplan.odb $(BUILD)/9_final.odb $(FUNC_SDC) flow/report_targets.tcl flow/settings.tcl \
  flow/session.tcl $(GRADE_SETTINGS) FORCE
	$(call stamp)

$(BUILD)/reports/targets_%.txt: export TARGETS_PART = $*
$(BUILD)/reports/targets_%.txt: $(STAMPS)/targets
	rm -f $@
	$(call layout,targets_$*,report_targets)

$(BUILD)/reports/targets.rpt: $(TARGET_PARTS:%=$(BUILD)/reports/targets_%.txt) tests/targets_report.py
	python3 tests/targets_report.py $(@D) --database $(BUILD)/9_final.odb --mouths $(BUILD)/reports/7_route_mouths.rpt

targets-report: $(BUILD)/reports/targets.rpt
	@cat $<

# the same report, timed with a copy of the functional constraints that lacks the output reset copy's bound, must fail
# on the read side's wait
TARGETS_UNBOUNDED := $(CHECKS_DIR)/targets_unbounded/$(notdir $(BUILD))

.PHONY: targets-report-selftest
targets-report-selftest: $(BUILD)/reports/targets.rpt
	rm -rf $(TARGETS_UNBOUNDED)
	mkdir -p $(TARGETS_UNBOUNDED)/reports
	grep -v -F 'get_cells {u_reset_out.second*}' $(FUNC_SDC) > $(TARGETS_UNBOUNDED)/func.sdc || true
	! cmp -s $(FUNC_SDC) $(TARGETS_UNBOUNDED)/func.sdc
	ln -s $(abspath $(BUILD)/9_final.odb) $(TARGETS_UNBOUNDED)/9_final.odb
	cp $(BUILD)/reports/targets_floorplan.txt $(BUILD)/reports/targets_final.txt $(TARGETS_UNBOUNDED)/reports/
	for part in slow fast; do \
	  TARGETS_PART=$$part DESIGN_NETLIST=$(NETLIST) SDC_FILE=$(TARGETS_UNBOUNDED)/func.sdc \
	    RESULTS_DIR=$(TARGETS_UNBOUNDED) THREADS=$(PNR_THREADS) $(PNR) $(TARGETS_UNBOUNDED)/targets_$$part.log \
	    flow/report_targets.tcl > /dev/null || { tail -30 $(TARGETS_UNBOUNDED)/targets_$$part.log; exit 1; }; \
	done
	if python3 tests/targets_report.py $(TARGETS_UNBOUNDED)/reports > $(TARGETS_UNBOUNDED)/report.txt 2>&1; then \
	  echo "targets-report-selftest: the report passed without the output reset copy's bound"; exit 1; fi
	grep "do not fit in the read side's wait" $(TARGETS_UNBOUNDED)/report.txt
	@echo "targets-report-selftest: without the output reset copy's bound the report failed as it must"

# full sign-off, outside CI, on the routed database and GDS that the configuration's [files] names
FINAL_DEF := $(BUILD)/9_final.def
FINAL_GDS := $(BUILD)/9_final.gds

# the whole sign-off of every revision, then the project's own checks of what the command does not measure
signoff: signoff-base eco-signoff signoff-60fps metal-eco-signoff signoff-compact signoff-wide
	$(MAKE) --no-print-directory signoff-scripts

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff-base: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS) views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff-scripts: targets-report targets-report-selftest reset-state reset-state-final clock-rules clock-rules-selftest eco-signoff-scripts \
  signoff-scripts-60fps metal-eco-coupling metal-eco-signoff-scripts check-mouth-table signoff-scripts-compact \
  signoff-scripts-wide
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/9_final.v

# the 60 fps speed grade (158.4 MHz), built and signed off as a revision of its own: make 60fps-final, 60fps-signoff-base
GRADE_60FPS := BUILD=build/dru_60fps DESIGN_JSON=designs/dru_60fps.json SIGNOFF_CONFIG=signoff/dru_60fps.toml \
  FUNC_SDC=constraints/dru_60fps_func.sdc SHIFT_SDC=constraints/dru_60fps_shift.sdc GRADE_SETTINGS=flow/grades/dru_60fps.tcl \
  PICTURE_FILE=doc/images/routed_60fps.png CHECKS_DIR=build/dru_60fps/checks PIN_REFERENCE=$(BUILD)/2_floorplan.def \
  SYNTH_APART=

# The grade keeps the outline and pins of the base revision's floorplan. Each target is one make of its own on the
# grade's build folder, so two of them must not run side by side.
60fps-%: $(BUILD)/2_floorplan.odb FORCE
	$(MAKE) --no-print-directory $* $(GRADE_60FPS)

.PHONY: signoff-60fps signoff-scripts-60fps ci-60fps

ci-60fps: $(BUILD)/2_floorplan.odb
	$(MAKE) --no-print-directory check-floorplan early $(GRADE_60FPS)

# the grade keeps the base revision's outline and pins, which its sign-off compares with the base's final DEF
# Under make -j the grade's sign-off must wait for that DEF, so it is a make of its own after it.
signoff-60fps: $(FINAL_DEF)
	$(MAKE) --no-print-directory 60fps-signoff-base

# targets report, four-state reset check of the grade's synthesis and final netlists, clock rules and scan shift of
# its final netlist
signoff-scripts-60fps: $(BUILD)/2_floorplan.odb
	$(MAKE) --no-print-directory targets-report reset-state-synth reset-state-final clock-rules clock-rules-selftest \
	  $(GRADE_60FPS)
	$(MAKE) --no-print-directory scan-shift $(GRADE_60FPS) SCAN_NETLIST=build/dru_60fps/9_final.v

# the compact derivative for the second chip's slot, the base's netlist in a smaller outline with a macro and pin
# plan of its own: make compact-final, compact-signoff-base
COMPACT := BUILD=build/dru_compact SIGNOFF_CONFIG=signoff/dru_compact.toml GRADE_SETTINGS=flow/grades/dru_compact.tcl \
  OTHER_OUTLINE_CONFIG=signoff/dru.toml \
  PICTURE_FILE=doc/images/routed_compact.png CHECKS_DIR=build/dru_compact/checks \
  ECO_BUILD=build/dru_compact_eco ECO_DESIGN=designs/dru_compact_eco.json ECO_CONFIG=signoff/dru_compact_eco.toml \
  ECO_BASE=build/dru_compact/9_final.odb ECO_REMOVED=signoff/dru_compact_eco_removed.toml

compact-%: FORCE
	$(MAKE) --no-print-directory $* $(COMPACT)

.PHONY: signoff-compact signoff-scripts-compact ci-compact compact-netlist

# the derivative's synthesis must give the base's netlist byte for byte
compact-netlist: $(NETLIST)
	$(MAKE) --no-print-directory synth $(COMPACT)
	cmp $(NETLIST) build/dru_compact/synth/$(TOP).v
	@echo "compact-netlist: the compact derivative's netlist equals the base's"

ci-compact: compact-netlist
	$(MAKE) --no-print-directory check-floorplan check-macro-table early $(COMPACT)

# the derivative and its edge-replication ECO, each a make of its own on its build folders
signoff-compact:
	$(MAKE) --no-print-directory signoff-base $(COMPACT)
	$(MAKE) --no-print-directory eco-signoff $(COMPACT)

# targets report, reset state, clock rules and scan shift of the final layout, and the ECO's own scripts
signoff-scripts-compact: compact-netlist
	$(MAKE) --no-print-directory targets-report reset-state-final clock-rules clock-rules-selftest eco-signoff-scripts \
	  check-mouth-table $(COMPACT)
	$(MAKE) --no-print-directory scan-shift $(COMPACT) SCAN_NETLIST=build/dru_compact/9_final.v

# the wide-line derivative for lines of up to 4,096 pixels on 1024x32 and 512x64 SRAMs, the same RTL elaborated for the
# wide line bound, with a floorplan of its own: make wide-final, wide-signoff-base
WIDE := BUILD=build/dru_wide DESIGN_JSON=designs/dru_wide.json SIGNOFF_CONFIG=signoff/dru_wide.toml \
  GRADE_SETTINGS=flow/grades/dru_wide.tcl OTHER_OUTLINE_CONFIG=signoff/dru_compact.toml \
  PICTURE_FILE=doc/images/routed_wide.png PLACED_PICTURE_FILE=doc/images/placed_wide.png PICTURE_WIDTH=1000 \
  PEAK_CASE_DIR=tests/cases/wide CHECKS_DIR=build/dru_wide/checks \
  ECO_BUILD=build/dru_wide_eco ECO_DESIGN=designs/dru_wide_eco.json ECO_CONFIG=signoff/dru_wide_eco.toml \
  ECO_BASE=build/dru_wide/9_final.odb ECO_REMOVED=signoff/dru_wide_eco_removed.toml \
  BENCH_OUT=build/signoff/wide_bench MUTANTS_OUT=build/signoff/wide_mutants

wide-%: FORCE
	$(MAKE) --no-print-directory $* $(WIDE)

# the derivative has a testbench run list of its own, so CI runs its testbench checks and the line rate self-test
.PHONY: ci-wide-bench
ci-wide-bench:
	$(MAKE) --no-print-directory bench mutants line-rate-selftest $(WIDE)

# floorplan checks and the early sign-off of the derivative's placed design
.PHONY: ci-wide signoff-wide signoff-scripts-wide
ci-wide:
	$(MAKE) --no-print-directory check-floorplan check-macro-table early $(WIDE)

# the derivative and its edge-replication ECO, each a make of its own on its build folders
signoff-wide:
	$(MAKE) --no-print-directory signoff-base $(WIDE)
	$(MAKE) --no-print-directory eco-signoff $(WIDE)

# targets report, reset state, clock rules and scan shift of the final layout, and the ECO's own scripts
signoff-scripts-wide:
	$(MAKE) --no-print-directory targets-report reset-state-final clock-rules clock-rules-selftest eco-signoff-scripts \
	  check-mouth-table $(WIDE)
	$(MAKE) --no-print-directory scan-shift $(WIDE) SCAN_NETLIST=build/dru_wide/9_final.v

# the released revisions against an earlier release's layouts: make release-compare RELEASE_DIR=FOLDER, the build
# folder of that release's run, and RELEASE_BUILD the folder of this run
# The self-test damages a copy of the base's, the compact and the wide-line derivatives' files, one of each outline.
RELEASED_REVISIONS := dru dru_60fps dru_eco dru_metal_eco dru_compact dru_compact_eco dru_wide dru_wide_eco
DAMAGED_REVISIONS := dru,dru_compact,dru_wide
RELEASE_BUILD ?= build

.PHONY: release-compare release-compare-placed
release-compare:
	@test -n "$(RELEASE_DIR)" || { echo "release-compare: RELEASE_DIR is not set"; exit 1; }
	python3 tests/compare_release.py $(RELEASE_DIR) $(RELEASE_BUILD) $(RELEASED_REVISIONS) --python $(PYTHON_EXE) \
	  --self-test $(DAMAGED_REVISIONS)

# A new mask set keeps the floorplan and placement of every revision with a layout of its own and builds the rest anew
# from the clock tree on, so only the floorplan and placed DEFs are compared. Files that may differ are named with a
# reason: make release-compare-placed RELEASE_DIR=FOLDER RELEASE_CHANGED='--changed dru_wide/5_place.def="REASON"'
LAYOUT_REVISIONS := dru dru_60fps dru_compact dru_wide
ECO_REVISIONS := dru_eco dru_metal_eco dru_compact_eco dru_wide_eco
RELEASE_CHANGED ?=

release-compare-placed:
	@test -n "$(RELEASE_DIR)" || { echo "release-compare-placed: RELEASE_DIR is not set"; exit 1; }
	python3 tests/compare_release.py $(RELEASE_DIR) $(RELEASE_BUILD) $(LAYOUT_REVISIONS) --placed \
	  --no-layout $(subst $(space),$(comma),$(ECO_REVISIONS)) $(RELEASE_CHANGED) --self-test $(DAMAGED_REVISIONS)

clean:
	rm -rf $(BUILD) build/signoff
