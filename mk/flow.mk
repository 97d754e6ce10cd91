FLOW_BUILD ?= build/flow
FLOW_DESIGN ?= design.json
THREADS ?= 8
STAGING_DEPTH ?=

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' $(FLOW_DESIGN))

# The hash of the named sections of flow/settings.tcl, so that a stage
# reruns only for the settings that it reads
settings = $(shell awk -v keep='$(1)' '/^. [A-Z ]+$$/ { on = ($$0 ~ ("^. (" keep ")$$")) } on' flow/settings.tcl | sha256sum)
export FLOW_BUILD THREADS STAGING_DEPTH

.PHONY: synth floorplan scan global_place place cts global_route detail_route eco final views feed-points check-floorplan check-floorplan-cases check-global-place-cases \
  flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
detail_route: $(FLOW_BUILD)/detail_route.odb
eco: $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb
views: $(FLOW_BUILD)/views/osu_xc.lef

# CONTENT STAMPS
# A stage reruns when the hash of one of its inputs changes, never for a date
# alone. Each stamp is rewritten only when its content differs.
define stamp
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A failing stage prints the end of its log.
define run
	@echo "$(1): log in $(FLOW_BUILD)/$(1).log"
	@$(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

# STAGES
$(FLOW_BUILD)/synth.inputs: $(FLOW_DESIGN) $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|SYNTHESIS) STAGING_DEPTH=$(STAGING_DEPTH))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	$(call run,synth,RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.v flow/open.tcl flow/floorplan.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|FLOORPLAN|PINS|POWER GRID))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call run,floorplan,openroad -no_init -exit flow/floorplan.tcl)

$(FLOW_BUILD)/scan.inputs: $(FLOW_BUILD)/floorplan.odb flow/open.tcl flow/scan.tcl FORCE
	$(call stamp,$(call settings,PLATFORM))

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.inputs
	$(call run,scan,openroad -no_init -exit flow/scan.tcl)

$(FLOW_BUILD)/global_place.inputs: $(FLOW_BUILD)/scan.odb flow/open.tcl constraints/func.sdc flow/global_place.tcl \
    flow/scan_chains.tcl flow/check_global_place.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT))

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.inputs
	$(call run,global_place,openroad -no_init -exit flow/global_place.tcl)
	$(call run,check_global_place,openroad -no_init -exit flow/check_global_place.tcl)

$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/global_place.odb flow/open.tcl constraints/func.sdc flow/place.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call run,place,QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/place.tcl)

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/place.odb flow/open.tcl constraints/func.sdc constraints/shift.sdc flow/cts.tcl \
    flow/cts_shift.tcl flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT|CLOCK TREE))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call run,cts,openroad -no_init -exit flow/cts.tcl)
	$(call run,cts_shift,openroad -no_init -exit flow/cts_shift.tcl)

$(FLOW_BUILD)/global_route.inputs: $(FLOW_BUILD)/cts.odb flow/open.tcl constraints/func.sdc flow/global_route.tcl \
    flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT|CLOCK TREE|ROUTING STAGES))

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.inputs
	$(call run,global_route,openroad -no_init -exit flow/global_route.tcl)

$(FLOW_BUILD)/detail_route.inputs: $(FLOW_BUILD)/global_route.odb flow/open.tcl constraints/func.sdc \
    flow/detail_route.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|CLOCK TREE|ROUTING STAGES))

$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/detail_route.inputs
	$(call run,detail_route,openroad -no_init -exit flow/detail_route.tcl)

# Repair on the routed database, one session a mode: eco_func.odb, then
# eco.odb.
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/detail_route.odb flow/open.tcl constraints/func.sdc constraints/shift.sdc \
    flow/eco.tcl flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT|CLOCK TREE|ROUTING STAGES))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	$(call run,eco_func,ECO_MODE=func openroad -no_init -exit flow/eco.tcl)
	$(call run,eco_shift,ECO_MODE=shift openroad -no_init -exit flow/eco.tcl)

# The final stage writes final.odb, final.def, final.v, final.spef and
# final.gds.
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/eco.odb flow/open.tcl constraints/func.sdc flow/final.tcl \
    flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|PLACEMENT|CLOCK TREE|ROUTING STAGES))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(call run,final,QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/final.tcl)

# HAND-OFF VIEWS
# One session for each corner, so that a model never mixes two corners.
$(FLOW_BUILD)/views.inputs: $(FLOW_BUILD)/final.odb flow/open.tcl constraints/func.sdc constraints/shift.sdc \
    flow/views.tcl flow/views_sdc.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|CLOCK TREE))

$(FLOW_BUILD)/views/osu_xc.lef: $(FLOW_BUILD)/views.inputs
	@mkdir -p $(FLOW_BUILD)/views
	$(call run,views_ss,VIEW_CORNER=ss openroad -no_init -exit flow/views.tcl)
	$(call run,views_ff,VIEW_CORNER=ff openroad -no_init -exit flow/views.tcl)
	$(call run,views_func,VIEW_MODE=func openroad -no_init -exit flow/views_sdc.tcl)
	$(call run,views_shift,VIEW_MODE=shift openroad -no_init -exit flow/views_sdc.tcl)
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/osu_xc.gds
	cp $(FLOW_BUILD)/final.v $(FLOW_BUILD)/views/osu_xc.v

# FEED POINTS
# Sign-off's power.sources for the grid of floorplan.odb, to be copied into
# signoff/osu_xc.toml when the grid changes
feed-points: $(FLOW_BUILD)/floorplan.odb
	openroad -no_init -exit flow/feed_points.tcl > $(FLOW_BUILD)/feed_points.log 2>&1
	@if grep -qxFf $(FLOW_BUILD)/feed_points.toml signoff/osu_xc.toml && \
	    [ $$(grep -cxFf $(FLOW_BUILD)/feed_points.toml signoff/osu_xc.toml) -eq 2 ]; then \
	  echo "signoff/osu_xc.toml has the feed points of this grid"; \
	else \
	  echo "signoff/osu_xc.toml differs from $(FLOW_BUILD)/feed_points.toml"; exit 1; \
	fi

# CHECKS
# PLACED_DB=global_place judges the database that CI places.
PLACED_DB ?= place

check-floorplan: $(FLOW_BUILD)/$(PLACED_DB).odb
	PLACED_DB=$(PLACED_DB) openroad -no_init -exit scripts/check_floorplan.tcl

# Each bad case must fail its check and print the failure that it names.
define check_cases
	@for case in $(wildcard tests/cases/$(1)/*.tcl); do \
	  log=$(FLOW_BUILD)/case_$$(basename $$case .tcl).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_CASE=$$case PLACED_DB=$(PLACED_DB) openroad -no_init -exit $(2) > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  elif ! grep -qF -- "$$expected" $$log; then \
	    echo "$$case: failed without '$$expected'"; exit 1; \
	  else \
	    echo "$$case: failed as expected"; \
	  fi; \
	done
endef

check-floorplan-cases: $(FLOW_BUILD)/$(PLACED_DB).odb
	$(call check_cases,floorplan,scripts/check_floorplan.tcl)

check-global-place-cases: $(FLOW_BUILD)/global_place.odb
	$(call check_cases,global_place,flow/check_global_place.tcl)

flow-clean:
	rm -rf $(FLOW_BUILD)
