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
