# osu_xc build: models, bench, flow, sign-off and hand-off views
SHELL := /bin/bash
THREADS ?= 8
export THREADS

SIGNOFF_CONFIG := signoff/osu_xc.toml
SIGNOFF_BUILD := build/signoff

.DEFAULT_GOAL := help

.PHONY: help bench function signoff ci-function ci-flow ci-early ci-floorplan
help:
	@echo "model          Murphi models of slot ownership and the queue manager pipeline (needs rumur)"
	@echo "bench          sign-off's design and bench checks"
	@echo "function       lock, design, bench, coverage and mutants, as CI runs them"
	@echo "synth .. place the flow stages through placement (THREADS=$(THREADS))"
	@echo "final          the flow through routing, the ECO stage and GDS"
	@echo "feed-points    compare sign-off's feed points with the grid of the floorplan"
	@echo "fit-layer-rc   layer RC fitted to the extraction of a routed run (printed)"
	@echo "views          hand-off views (build a folder holding only final.* with -o DIR/final.odb)"
	@echo "check-views    the views judged; check-views-cases its bad inputs"
	@echo "views-compare  the setup and hold Liberty models against the block's own timing; views-compare-cases its bad inputs"
	@echo "lane-sheet-doc doc/lane_timing.rst from the final database (RUN_NAME=run)"
	@echo "check-all      the project's own checks"
	@echo "check-cases    each own check on its bad input, which must fail"
	@echo "signoff        every stage from a clean checkout, the full sign-off run and the own checks"

include mk/model.mk
include mk/flow.mk
include mk/checks.mk

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(SIGNOFF_BUILD)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_BUILD)/function

# CONTINUOUS INTEGRATION
ci-function: function

# The flow through global placement, with its checks for unconstrained
# endpoints, constraints that match nothing, illegal macros and open supplies
ci-flow:
	$(MAKE) global_place

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb --out $(SIGNOFF_BUILD)/early

ci-floorplan: ci-flow
	$(MAKE) check-floorplan PLACED_DB=global_place
	$(MAKE) check-floorplan-cases PLACED_DB=global_place

# SIGN-OFF
# The layout, then its sign-off and the project's checks on it
.PHONY: release-signoff
signoff:
	$(MAKE) final views feed-points
	$(MAKE) release-signoff

release-signoff:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_BUILD)/osu_xc; \
	  status=$$?; $(MAKE) check-all || status=1; exit $$status

# PICTURES
# The committed pictures are made from the flow's images by these rules.
doc/images/osu_xc_place.png: $(FLOW_BUILD)/place.odb
	convert $(FLOW_BUILD)/place.png -resize 640x -strip -colors 64 $@

# The final picture leaves out signal and supply wiring, so that the macros,
# the cell rows and the clock wires stay legible at README size.
doc/images/osu_xc_final.png: $(FLOW_BUILD)/final.odb
	PICTURE_DB=$(FLOW_BUILD)/final.odb PICTURE_OUT=$(FLOW_BUILD)/layout_picture.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_BUILD)/layout_picture.log 2>&1
	convert $(FLOW_BUILD)/layout_picture.png -resize 640x -strip -colors 64 $@
