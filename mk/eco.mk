# FUNCTIONAL ECO AFTER RELEASE 1.2
# rtl/ and the flow stay as release 1.2 has them, so that make rebuilds its
# database. The ECO's RTL is a copy of rtl/ in build/eco/rtl with each patch
# of eco/ applied, and build/eco/design.json names it; the ECO's sign-off
# configuration is signoff/osu_xc_eco.toml (written by scripts/eco_config.py).
ECO_BUILD := build/eco
ECO_CONFIG := signoff/osu_xc_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl eco-function eco-config-check
eco-rtl:
	@bash scripts/eco_rtl.sh $(ECO_BUILD) $(ECO_PATCHES)

# Sign-off's function checks on the patched RTL, with unmapped_runts in the list
eco-function: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_BUILD)/eco_function

# The committed ECO configuration equals what its generator writes now
eco-config-check:
	@mkdir -p $(ECO_BUILD) && python3 scripts/eco_config.py signoff/osu_xc.toml $(ECO_BUILD)/osu_xc_eco.toml.new && \
	  cmp -s $(ECO_BUILD)/osu_xc_eco.toml.new $(ECO_CONFIG) && echo "PASS eco config: $(ECO_CONFIG) is current" || \
	  { echo "FAIL eco config: $(ECO_CONFIG) differs from scripts/eco_config.py's output"; exit 1; }
