# FUNCTIONAL ECO AFTER RELEASE 1.2
# rtl/ and the flow stay as release 1.2 has them, so that make rebuilds its
# database. The ECO's RTL and bench are copies of rtl/ and tb/ in build/eco
# with each patch of eco/ applied, and build/eco/design.json names them; the
# ECO's sign-off configuration is signoff/osu_xc_eco.toml (written by
# scripts/eco_config.py).
ECO_BUILD := build/eco
ECO_CONFIG := signoff/osu_xc_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl eco-function eco-bench eco-config-check
eco-rtl:
	@bash scripts/eco_rtl.sh $(ECO_BUILD) $(ECO_PATCHES)

# Sign-off's function checks on the patched RTL, with unmapped_runts in the list
eco-function: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(SIGNOFF_BUILD)/eco_function

# The ECO's bench on the patched RTL, as CI runs it
eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) --only design,bench --out $(SIGNOFF_BUILD)/eco_bench

# The committed ECO configuration equals what its generator writes now
eco-config-check:
	@mkdir -p $(ECO_BUILD) && python3 scripts/eco_config.py signoff/osu_xc.toml $(ECO_BUILD)/osu_xc_eco.toml.new && \
	  cmp -s $(ECO_BUILD)/osu_xc_eco.toml.new $(ECO_CONFIG) && echo "PASS eco config: $(ECO_CONFIG) is current" || \
	  { echo "FAIL eco config: $(ECO_CONFIG) differs from scripts/eco_config.py's output"; exit 1; }

# FUNCTIONAL ECO FLOW
# The patched RTL is synthesized with the release's script into
# build/eco/flow, and the ECO stage works on the release's final database
# (ECO_BASE, build/flow by default): flow/eco_function.tcl copies the
# changed cones in and routes what changed, then the release's electrical
# and hold rounds run on it (scripts/eco_rounds.sh). The threshold-voltage
# swaps, the final stage and the views are the release's stages, run in
# build/eco/flow.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_BASE ?= build/flow
ECO_ELECTRICAL_ROUNDS ?= 2

.PHONY: eco-flow
eco-flow: eco-rtl
	$(MAKE) FLOW_BUILD=$(ECO_FLOW) FLOW_DESIGN=$(ECO_BUILD)/design.json FUNCTIONAL_ECO=1 ECO_BASE=$(ECO_BASE) final views

ifneq ($(FUNCTIONAL_ECO),)
$(FLOW_BUILD)/eco.inputs: $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(ECO_BASE)/synth.v $(ECO_BASE)/scan_chains.txt \
    $(FLOW_BUILD)/synth.v flow/open.tcl constraints/func.sdc constraints/shift.sdc flow/eco_function.tcl \
    flow/clock_pin_fix.tcl scripts/eco_cones.py scripts/eco_rounds.sh flow/eco.tcl flow/eco_check.tcl flow/repeaters.tcl \
    flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT|CLOCK TREE|ROUTING STAGES) ECO_ELECTRICAL_ROUNDS=$(ECO_ELECTRICAL_ROUNDS))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	ECO_BASE=$(ECO_BASE) scripts/eco_rounds.sh $(FLOW_BUILD) $(ECO_ELECTRICAL_ROUNDS)
endif

# TIMING OF THE CHANGED REGISTERS
# The ECO's changed register inputs on the final layout, beside their timing
# on release 1.2 and after the patch route (for the ECO's run record).
.PHONY: eco-endpoints
eco-endpoints:
	FLOW_BUILD=$(ECO_FLOW) openroad -no_init -exit scripts/eco_endpoint_timing.tcl > $(ECO_FLOW)/eco_function_final.log 2>&1 || \
	  { tail -5 $(ECO_FLOW)/eco_function_final.log; exit 1; }
	python3 scripts/eco_timing_compare.py $(ECO_FLOW) 8

# THE ECO'S VIEWS JUDGED
# check-views, views-compare and views-compare-cases on the ECO's views, and
# the lane timing sheet from its final database, with the ECO's variables,
# so that make rebuilds nothing of the ECO's build folder (run with
# FLOW_BUILD alone, the release's stages would run there again).
eco_make := $(MAKE) FLOW_BUILD=$(ECO_FLOW) FLOW_DESIGN=$(ECO_BUILD)/design.json FUNCTIONAL_ECO=1 ECO_BASE=$(ECO_BASE)
.PHONY: eco-views-check eco-lane-sheet-doc
eco-views-check:
	$(eco_make) check-views views-compare views-compare-cases

eco-lane-sheet-doc:
	$(eco_make) lane-sheet-doc

# ECO SIGN-OFF
# The ECO's sign-off run and the project's checks on the patched layout:
# the patched RTL for the four-state run, the release's floorplan with the
# ECO's placed database for utilization, and the ECO run's power table for
# the drop.
ECO_SIGNOFF := $(SIGNOFF_BUILD)/osu_xc_eco

.PHONY: eco-signoff eco-check-all
eco-signoff: eco-flow
	signoff run $(ECO_CONFIG) --record --out $(ECO_SIGNOFF); \
	  status=$$?; $(MAKE) eco-check-all || status=1; exit $$status

eco-check-all:
	$(MAKE) check-all CHECKS_OUT=build/checks/eco CHECKS_FLOW_BUILD=$(ECO_FLOW) CHECKS_DESIGN=$(ECO_BUILD)/design.json \
	  CHECKS_FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb CHECKS_PLACED_DB=$(ECO_FLOW)/eco_vt.odb \
	  CHECKS_POWER_TABLE=$(ECO_SIGNOFF)/power/instances.tsv
