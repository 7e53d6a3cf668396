# synthesis, layout, simulation and equivalence commands, with pinned thread counts

SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 8
SIM_THREADS := 4

# modules whose borders synthesis keeps, none by default: make synth SYNTH_KEEP=dru_cost
SYNTH_KEEP ?=
export SYNTH_KEEP
# modules that synthesis builds once, apart, and the port times of an earlier build for them (a file of the base's)
# The cost unit is built apart in the base and in both ECO revisions, which take the base's port times, so that its
# gates are the same in all three; the 60 fps grade is built flat (SYNTH_APART empty).
SYNTH_APART ?= dru_cost
SYNTH_BORDERS ?=
export SYNTH_APART SYNTH_BORDERS

# macros and defines of the design description
# The synthesis script reads them from the environment, so that the command line stays as it was.
export SYNTH_MACROS = $(MACROS)
export SYNTH_DEFINES = $(DEFINES)
DEFINE_FLAGS = $(foreach define,$(DEFINES), -D $(define))

# synthesis: $(call SYNTH,OUT_DIR) SDC TOP SOURCES..
SYNTH = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS)

# one layout stage: $(PNR) LOG SCRIPT
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS) -log

# reference of the RTL for equivalence, and the check itself
REFERENCE = gatesyn ref --threads $(SYNTH_THREADS)$(DEFINE_FLAGS)
EQUIV = eqcheck --config

# testbench
SIM = poppy sim --threads $(SIM_THREADS)$(DEFINE_FLAGS)

# printed into the content stamps, so that a new tool build reruns its stages
# A kept module list is printed too, so that setting it reruns synthesis and the stages after it.
TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version$(if $(SYNTH_KEEP),; echo 'kept modules: $(SYNTH_KEEP)')$(if $(SYNTH_APART),; echo 'modules built apart: $(SYNTH_APART)')
