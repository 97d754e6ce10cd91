FLOW_BUILD ?= build/flow
FLOW_DESIGN ?= design.json
THREADS ?= 8
STAGING_DEPTH ?=

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' $(FLOW_DESIGN))

# The hash of the named sections of flow/settings.tcl, so that a stage
# reruns only for the settings that it reads
settings = $(shell awk -v keep='$(1)' '/^. [A-Z ]+$$/ { on = ($$0 ~ ("^. (" keep ")$$")) } on' flow/settings.tcl | sha256sum)
export FLOW_BUILD THREADS STAGING_DEPTH

.PHONY: synth floorplan scan global_place place cts global_route detail_route eco eco_vt final views feed-points check-floorplan check-floorplan-cases check-global-place-cases \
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
eco_vt: $(FLOW_BUILD)/eco_vt.odb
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
    flow/repeaters.tcl flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT|CLOCK TREE|ROUTING STAGES))

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.inputs
	$(call run,global_route,openroad -no_init -exit flow/global_route.tcl)

$(FLOW_BUILD)/detail_route.inputs: $(FLOW_BUILD)/global_route.odb flow/open.tcl constraints/func.sdc \
    flow/detail_route.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|CLOCK TREE|ROUTING STAGES))

$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/detail_route.inputs
	$(call run,detail_route,openroad -no_init -exit flow/detail_route.tcl)

# Repair on the routed database, one session a mode: eco_func.odb, then
# eco.odb; then electrical rounds on eco.odb.
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/detail_route.odb flow/open.tcl constraints/func.sdc constraints/shift.sdc \
    flow/eco.tcl flow/eco_check.tcl flow/repeaters.tcl flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT|CLOCK TREE|ROUTING STAGES) ECO_ELECTRICAL_ROUNDS=$(ECO_ELECTRICAL_ROUNDS))

# A session that routes runs up to three times: it ends with status 3 when
# the router finds a pin without an access point, and writes that pin's net
# to eco_access_nets.txt for the next attempt. The electrical rounds keep
# the nets that the shift session named.
# After the shift session, eco_check.tcl reads the extraction at SS, TT and
# FF in each mode. While it finds a slew or capacitance miss, or a hold miss
# at SS or FF, an electrical round (ECO_MODE=electrical) repairs the nets on
# their extracted parasitics and hold under the functional constraints,
# routes what changed and extracts again, up to
# ECO_ELECTRICAL_ROUNDS rounds; misses left after them are reported and
# judged by sign-off. A round that fails leaves the database as it was
# before it, and the rounds stop.
ECO_ELECTRICAL_ROUNDS ?= 2
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.inputs
	@rm -f $(FLOW_BUILD)/eco_func_access_nets.txt $(FLOW_BUILD)/eco_access_nets.txt $(FLOW_BUILD)/eco_electrical_*.rpt $(FLOW_BUILD)/eco_hold_pins_*.txt
	$(call run,eco_func,ECO_MODE=func openroad -no_init -exit flow/eco.tcl)
	@routed_session() { \
	  session=$$1; \
	  for attempt in 1 2 3; do \
	    echo "eco_$$session: attempt $$attempt, log in $(FLOW_BUILD)/eco_$$session.log"; \
	    ECO_MODE=$$session openroad -no_init -exit flow/eco.tcl > $(FLOW_BUILD)/eco_$$session.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then return 0; fi; \
	    cp $(FLOW_BUILD)/eco_$$session.log $(FLOW_BUILD)/eco_$${session}_attempt$$attempt.log; \
	    if [ $$status -ne 3 ] || [ $$attempt -eq 3 ]; then tail -40 $(FLOW_BUILD)/eco_$$session.log; return 1; fi; \
	  done; \
	}; \
	routed_session shift || exit 1; \
	round=0; \
	while true; do \
	  misses=0; \
	  for mode in func shift; do \
	    log=$(FLOW_BUILD)/eco_check_$${mode}_$$round.log; \
	    ECO_MODE=$$mode openroad -no_init -exit flow/eco_check.tcl > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 4 ]; then misses=1; elif [ $$status -ne 0 ]; then tail -40 $$log; exit 1; fi; \
	    grep -E '^(func|shift) (ss|tt|ff): ' $$log; \
	  done; \
	  if [ $$misses -eq 0 ]; then echo "eco: no slew, capacitance or hold miss after $$round electrical rounds"; break; fi; \
	  if [ $$round -ge $(ECO_ELECTRICAL_ROUNDS) ]; then \
	    echo "eco: slew, capacitance or hold misses remain after $$round electrical rounds (eco_electrical_*.rpt)"; break; \
	  fi; \
	  round=$$((round + 1)); \
	  for file in odb spef rpt; do cp $(FLOW_BUILD)/eco.$$file $(FLOW_BUILD)/eco_before_electrical_$$round.$$file; done; \
	  if ! routed_session electrical; then \
	    for file in odb spef rpt; do cp $(FLOW_BUILD)/eco_before_electrical_$$round.$$file $(FLOW_BUILD)/eco.$$file; done; \
	    cp $(FLOW_BUILD)/eco_electrical.log $(FLOW_BUILD)/eco_electrical_$$round.log; \
	    echo "eco: electrical round $$round failed (eco_electrical_$$round.log); eco.odb is the database before it"; break; \
	  fi; \
	  cp $(FLOW_BUILD)/eco_electrical.log $(FLOW_BUILD)/eco_electrical_$$round.log; \
	done

# Threshold-voltage swaps on the routed database for the setup misses that
# the ECO stage leaves: eco_vt.odb, with eco.odb's wires.
$(FLOW_BUILD)/eco_vt.inputs: $(FLOW_BUILD)/eco.odb flow/open.tcl constraints/func.sdc flow/eco_vt.tcl \
    flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|ROUTING|PLACEMENT))

$(FLOW_BUILD)/eco_vt.odb: $(FLOW_BUILD)/eco_vt.inputs
	$(call run,eco_vt,openroad -no_init -exit flow/eco_vt.tcl)

# The final stage writes final.odb, final.def, final.v, final.spef and
# final.gds.
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/eco_vt.odb flow/open.tcl constraints/func.sdc flow/final.tcl \
    flow/clock_pin_fix.tcl flow/report.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|PLACEMENT|CLOCK TREE|ROUTING STAGES))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(call run,final,QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/final.tcl)

# HAND-OFF VIEWS
# One session for each corner, so that a model never mixes two corners. The
# hold model of a corner (osu_xc_ss_min.lib, osu_xc_ff_min.lib) is the setup
# model with its output arcs taken from the early arrival. It has a session
# of its own, because it takes the derates off and changes the port loads,
# and the setup model's session is left as it was.
$(FLOW_BUILD)/views.inputs: $(FLOW_BUILD)/final.odb flow/open.tcl constraints/func.sdc constraints/shift.sdc \
    flow/views.tcl flow/views_min.tcl flow/views_sdc.tcl FORCE
	$(call stamp,$(call settings,PLATFORM|CLOCK TREE))

# An SDC view must hold SDC commands alone, with no path of this machine and
# none of the procedures that constraints/ sources.
sdc_commands := current_design|create_clock|create_generated_clock|group_path|set_[a-z_]+

$(FLOW_BUILD)/views/osu_xc.lef: $(FLOW_BUILD)/views.inputs
	@mkdir -p $(FLOW_BUILD)/views
	$(call run,views_ss,VIEW_CORNER=ss openroad -no_init -exit flow/views.tcl)
	$(call run,views_ff,VIEW_CORNER=ff openroad -no_init -exit flow/views.tcl)
	$(call run,views_ss_min,VIEW_CORNER=ss openroad -no_init -exit flow/views_min.tcl)
	$(call run,views_ff_min,VIEW_CORNER=ff openroad -no_init -exit flow/views_min.tcl)
	$(call run,views_func,VIEW_MODE=func openroad -no_init -exit flow/views_sdc.tcl)
	$(call run,views_shift,VIEW_MODE=shift openroad -no_init -exit flow/views_sdc.tcl)
	@for sdc in $(FLOW_BUILD)/views/osu_xc_func.sdc $(FLOW_BUILD)/views/osu_xc_shift.sdc; do \
	  if grep -nE '(^|[[:space:]{"])/[A-Za-z]' $$sdc || grep -nvE '^(#|$$|[[:space:]]|($(sdc_commands))[[:space:]])' $$sdc; then \
	    echo "$$sdc does not stand alone"; exit 1; \
	  fi; \
	done
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/osu_xc.gds
	cp $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/views/osu_xc.spef

# A build folder that holds only the final stage's files makes its views
# with 'make views FLOW_BUILD=DIR -o DIR/final.odb', so that make leaves the
# earlier stages alone.
.PHONY: check-views check-views-cases views-compare views-compare-cases lane-sheet-doc

check-views: $(FLOW_BUILD)/views/osu_xc.lef
	$${PYTHON_EXE:-python3} scripts/check_views.py $(FLOW_BUILD)/views/osu_xc.lef \
	  --netlist $(FLOW_BUILD)/views/osu_xc.v --gds $(FLOW_BUILD)/views/osu_xc.gds

# Each bad case edits a copy of the LEF and must fail the check with the
# failure that it names.
check-views-cases: $(FLOW_BUILD)/views/osu_xc.lef
	@cases="$(wildcard tests/cases/views/*.sed)"; [ -n "$$cases" ] || { echo "no cases in tests/cases/views"; exit 1; }; \
	for case in $$cases; do \
	  lef=$(FLOW_BUILD)/case_$$(basename $$case .sed).lef; log=$${lef%.lef}.log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $(FLOW_BUILD)/views/osu_xc.lef > $$lef; \
	  if python3 scripts/check_views.py $$lef > $$log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  elif ! grep -qF -- "$$expected" $$log; then \
	    echo "$$case: failed without '$$expected'"; exit 1; \
	  else \
	    echo "$$case: failed as expected"; \
	  fi; \
	done

# Each port group's figures in the Liberty views, setup and hold models,
# against the block's own timing at the same corner
compare_folder := $(FLOW_BUILD)/views_compare
compare_inputs := --model ss=$(FLOW_BUILD)/views/osu_xc_ss.lib --model ff=$(FLOW_BUILD)/views/osu_xc_ff.lib \
  --block $(compare_folder)/block_ss.csv --block $(compare_folder)/block_ff.csv

views-compare: $(FLOW_BUILD)/views/osu_xc.lef
	@mkdir -p $(compare_folder)
	@rm -f $(compare_folder)/block_ss.csv $(compare_folder)/block_ff.csv
	$(call run,compare_ss,COMPARE_CORNER=ss openroad -no_init -exit scripts/compare_timing_model.tcl)
	$(call run,compare_ff,COMPARE_CORNER=ff openroad -no_init -exit scripts/compare_timing_model.tcl)
	python3 scripts/compare_timing_model.py $(compare_inputs) \
	  --hold-model ss=$(FLOW_BUILD)/views/osu_xc_ss_min.lib --hold-model ff=$(FLOW_BUILD)/views/osu_xc_ff_min.lib \
	  --csv $(compare_folder)/compare.csv --rst $(compare_folder)/compare.rst

# Each bad case edits a copy of both hold models with its awk script and must
# fail the comparison with the failure that it names. The block's timing is
# that of the last views-compare.
views-compare-cases: $(FLOW_BUILD)/views/osu_xc.lef
	@for corner in ss ff; do \
	  [ -f $(compare_folder)/block_$$corner.csv ] || { echo "no $(compare_folder)/block_$$corner.csv: run make views-compare"; exit 1; }; \
	done; \
	cases="$(wildcard tests/cases/views_compare/*.awk)"; [ -n "$$cases" ] || { echo "no cases in tests/cases/views_compare"; exit 1; }; \
	for case in $$cases; do \
	  name=$(compare_folder)/case_$$(basename $$case .awk); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  [ -n "$$expected" ] || { echo "$$case: no '# expect:' line"; exit 1; }; \
	  for corner in ss ff; do \
	    awk -f $$case $(FLOW_BUILD)/views/osu_xc_$${corner}_min.lib > $${name}_$$corner.lib || exit 1; \
	  done; \
	  if python3 scripts/compare_timing_model.py $(compare_inputs) --hold-model ss=$${name}_ss.lib \
	      --hold-model ff=$${name}_ff.lib --csv $$name.csv --rst $$name.rst > $$name.log 2>&1; then \
	    echo "$$case: the comparison passed a bad input"; exit 1; \
	  elif ! grep -qF -- "$$expected" $$name.log; then \
	    echo "$$case: failed without '$$expected'"; cat $$name.log; exit 1; \
	  else \
	    echo "$$case: failed as expected"; \
	  fi; \
	done

# LANE TIMING SHEET
# doc/lane_timing.rst, from the sessions of the lane sheet check on the final
# database. The sheet is written even with a window over its limit, and the
# target then fails.
RUN_NAME ?= unnamed
lane_sheet_folder := $(FLOW_BUILD)/lane_sheet

lane-sheet-doc: $(FLOW_BUILD)/final.odb
	@mkdir -p $(lane_sheet_folder)
	@rm -f $(lane_sheet_folder)/lane_sheet.json
	@CHECK_NAME=lane_sheet CHECK_OUT=$(lane_sheet_folder) CHECK_DB=$(FLOW_BUILD)/final.odb \
	  CHECK_SPEF_SS=$(FLOW_BUILD)/final.spef CHECK_SPEF_FF=$(FLOW_BUILD)/final.spef \
	  scripts/check_lane_sheet.sh --steps > $(lane_sheet_folder)/lane_sheet.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL) ' $(lane_sheet_folder)/lane_sheet.log; \
	python3 scripts/lane_sheet_doc.py $(lane_sheet_folder)/lane_sheet.json doc/lane_timing.rst \
	  --run $(RUN_NAME) --commit $$(git rev-parse --short HEAD) || status=1; \
	exit $$status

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

# Layer RC fitted to the extraction of a routed run (printed, not applied)
.PHONY: fit-layer-rc
fit-layer-rc: $(FLOW_BUILD)/detail_route.odb
	ROUTED_DB=$(FLOW_BUILD)/detail_route.odb ROUTED_SPEF=$(FLOW_BUILD)/detail_route.spef \
	  openroad -python -exit scripts/fit_layer_rc.py
