# Duffel-MLAG build

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
BUILD ?= build/duffel_mlag
SIGNOFF_CONFIG = signoff/duffel_mlag.toml

RESULTS = $(BUILD)/results
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps

# OpenROAD-flow-scripts, run from this folder with every folder under the build
# Its steps always run one at a time, also under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=flow/config.mk DESIGN_JSON=$(DESIGN_JSON) WORK_HOME=$(BUILD) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(BUILD)/objects

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/flow.sdc constraints/func.sdc
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/scan_replace.tcl flow/macro_place.tcl \
  flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/connect_supplies.tcl flow/place_report.tcl
CTS_INPUTS = flow/cts.mk flow/clock_lib.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/flow.sdc constraints/func.sdc
ROUTE_INPUTS = flow/route.mk flow/grt_pre.tcl
ECO_INPUTS = flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl flow/eco_route_common.tcl flow/eco_repair.tcl \
  flow/eco_window.tcl flow/eco_sram_lead.tcl flow/clock_lib.tcl flow/eco_final.tcl flow/flow.sdc constraints/func.sdc flow/route.mk flow/grt_pre.tcl
TRIM_INPUTS = flow/eco_trim.tcl flow/flow.sdc constraints/func.sdc
# Repair rounds after the ECO's routing, each a check and a routing of the nets that its markers name
ECO_REPAIR_ROUNDS = 3
FINISH_INPUTS = flow/route.mk flow/grt_pre.tcl flow/final_pre.tcl

.PHONY: ci-bench ci-layout synth floorplan place cts grt route eco trim finish gds flow signoff own-checks final-scan-shift physical ci ci-flow early model bench function reset-check scan-shift image route-images bumps check-floorplan \
  check-floorplan-bad check-flow-bad clean handoff handoff-views

# Flow stages
synth:
	flow/stage.sh $(STAMPS) synth - $(RESULTS)/1_synth.odb $(SYNTH_INPUTS) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	flow/stage.sh $(STAMPS) floorplan synth $(RESULTS)/2_floorplan.odb $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	flow/stage.sh $(STAMPS) place floorplan $(RESULTS)/3_place.odb $(PLACE_INPUTS) -- \
	  $(MAKE) --no-print-directory do-place

cts: place
	flow/stage.sh $(STAMPS) cts place $(RESULTS)/4_cts.odb $(CTS_INPUTS) -- \
	  $(ORFS) do-cts

grt: cts
	flow/stage.sh $(STAMPS) grt cts $(RESULTS)/5_1_grt.odb $(ROUTE_INPUTS) -- \
	  $(ORFS) do-5_1_grt

# The routed database before the ECO is kept as 5_3_route_noeco.odb, which the ECO reads
route: grt
	flow/stage.sh $(STAMPS) route grt $(RESULTS)/5_3_route_noeco.odb $(ROUTE_INPUTS) -- \
	  sh -c '$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_route_noeco.odb'

# Repair on the extracted routed design (5_route.odb): swaps of the same footprint first, then
# hold buffers, with only the nets on new or changed cells routed again. Each repair round checks
# the rules around the nets that the round before routed, and routes the nets that its markers
# name again; the last check of the loop decides, and the final step takes the last routing.
eco: route
	flow/stage.sh $(STAMPS) eco route $(RESULTS)/5_6_eco.spef $(ECO_INPUTS) -- \
	  sh -c 'set -e; rm -f $(RESULTS)/5_4_eco_swaps.tsv $(RESULTS)/5_5_eco_apply.odb $(RESULTS)/5_6_eco.spef \
	      $(RESULTS)/5_6_eco_routed_*.odb $(RESULTS)/5_6_eco_nets_*.txt $(RESULTS)/5_6_eco_repair_*.txt; \
	    $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; \
	    $(ORFS) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply; \
	    $(ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route; \
	    routed=0; round=1; \
	    while :; do \
	      $(ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_7_eco_check_$$round \
	        ECO_ROUND=$$round ECO_STEP=check; \
	      test -s $(RESULTS)/5_6_eco_repair_$$round.txt || break; \
	      if [ $$round -gt $(ECO_REPAIR_ROUNDS) ]; then \
	        echo "eco: markers remain after $(ECO_REPAIR_ROUNDS) repair rounds"; break; \
	      fi; \
	      $(ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_7_eco_route_$$round \
	        ECO_ROUND=$$round ECO_STEP=route; \
	      routed=$$round; round=$$((round + 1)); \
	    done; \
	    $(ORFS) run RUN_SCRIPT=flow/eco_final.tcl RUN_LOG_NAME_STEM=5_8_eco_final ECO_ROUND=$$routed'

# Setup on the ECO's routed wires by swaps of the same footprint
trim: eco
	flow/stage.sh $(STAMPS) trim eco $(RESULTS)/5_9_eco_trim_swaps.tsv $(TRIM_INPUTS) -- \
	  sh -c 'rm -f $(RESULTS)/5_9_eco_trim_swaps.tsv; $(ORFS) run RUN_SCRIPT=flow/eco_trim.tcl RUN_LOG_NAME_STEM=5_9_eco_trim'

finish: trim
	flow/stage.sh $(STAMPS) finish trim $(RESULTS)/6_final.odb $(FINISH_INPUTS) -- \
	  $(ORFS) do-finish

gds: finish
	flow/stage.sh $(STAMPS) gds finish $(RESULTS)/6_final.gds $(FINISH_INPUTS) -- \
	  $(ORFS) do-gds

flow: gds

.PHONY: do-place
do-place:
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report

# CI: the bench, the flow through placement with its checks, early sign-off and a scan shift
# The bench side and the layout side share nothing, so they run side by side, each printed when
# it ends.
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-bench ci-layout

ci-bench:
	$(MAKE) --no-print-directory -j1 function reset-check handoff-tables-bad

ci-layout:
	$(MAKE) --no-print-directory -j1 ci-flow early scan-shift

# The flow through placement, its checks and the floorplan targets
ci-flow: place
	$(ORFS) run RUN_SCRIPT=flow/flow_checks.tcl RUN_LOG_NAME_STEM=3_7_flow_checks_func CHECK_SDC=constraints/func.sdc
	$(ORFS) run RUN_SCRIPT=flow/flow_checks.tcl RUN_LOG_NAME_STEM=3_7_flow_checks_shift CHECK_SDC=constraints/shift.sdc
	$(MAKE) --no-print-directory check-flow-bad check-floorplan check-floorplan-bad

# Constraints that name nothing must fail the flow checks
check-flow-bad:
	@if $(ORFS) run RUN_SCRIPT=flow/flow_checks.tcl RUN_LOG_NAME_STEM=3_7_flow_checks_bad \
	    CHECK_SDC=tests/cases/unmatched.sdc > /dev/null 2>&1; then \
	  echo "check-flow-bad: the flow checks passed bad constraints"; exit 1; \
	elif grep -q "^FAIL" $(LOGS)/3_7_flow_checks_bad.log; then \
	  grep "^FAIL" $(LOGS)/3_7_flow_checks_bad.log; echo "check-flow-bad: failed as expected"; \
	else \
	  echo "check-flow-bad: the flow checks did not run"; exit 1; \
	fi

check-floorplan:
	$(ORFS) run RUN_SCRIPT=tests/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_FLOORPLAN=$(RESULTS)/2_floorplan.odb CHECK_PLACED=$(RESULTS)/3_place.odb \
	  CHECK_CHAINS=$(RESULTS)/scan_chains.tsv

# The bad floorplan must fail the same check
check-floorplan-bad:
	@if $(ORFS) run RUN_SCRIPT=tests/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    CHECK_FLOORPLAN=tests/cases/bad_floorplan.def CHECK_PLACED=tests/cases/bad_floorplan.def \
	    CHECK_CHAINS=tests/cases/bad_scan_chains.tsv > /dev/null 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	elif grep -q "^FAIL" $(LOGS)/check_floorplan_bad.log; then \
	  grep "^FAIL" $(LOGS)/check_floorplan_bad.log; echo "check-floorplan-bad: failed as expected"; \
	else \
	  echo "check-floorplan-bad: the check did not run"; cat $(LOGS)/check_floorplan_bad.log; exit 1; \
	fi

# Picture of the placed layout
image: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=flow/save_image.tcl RUN_LOG_NAME_STEM=3_8_image \
	  IMAGE=$(REPORTS)/place.png

# Pictures of the routed design and of its global-route congestion
route-images: gds
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=flow/save_route_images.tcl RUN_LOG_NAME_STEM=6_8_image_routed \
	  IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_KIND=routed IMAGE=$(REPORTS)/routed.png
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=flow/save_route_images.tcl RUN_LOG_NAME_STEM=6_8_image_congestion \
	  IMAGE_ODB=$(RESULTS)/5_1_grt.odb IMAGE_KIND=congestion IMAGE=$(REPORTS)/congestion.png

# Bump feed points for the IR drop, from the floorplan's M9 straps
bumps: floorplan
	$(ORFS) run RUN_SCRIPT=flow/bumps.tcl RUN_LOG_NAME_STEM=2_5_bumps BUMPS_TOML=signoff/duffel_mlag.bumps.toml

# Sign-off of the routed design: the whole command in both modes, then the project's own checks
# Both run to the end, so that one report shows every miss. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# The project's own checks on the routed design, each also on a bad input
own-checks: reset-check final-scan-shift physical

# Each runs its bad input too when the design misses, and fails if either run does
final-scan-shift: gds
	@status=0; \
	tests/scan_shift/run.sh $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.tsv || status=1; \
	tests/scan_shift/run.sh --bad $(RESULTS)/6_final.odb $(RESULTS)/scan_chains.tsv || status=1; \
	exit $$status

physical: gds
	@status=0; \
	tests/physical/run.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef || status=1; \
	tests/physical/run.sh --bad $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef || status=1; \
	tests/physical/hold_classes.sh $(RESULTS)/6_final.odb || status=1; \
	if tests/physical/hold_classes.sh --limit 1 $(RESULTS)/6_final.odb | grep -q "not under 1%"; then \
	  echo "physical: the hold-buffer classes failed a 1% limit, as expected"; \
	else \
	  echo "physical: the hold-buffer classes did not fail a 1% limit"; status=1; \
	fi; \
	exit $$status

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(BUILD)/early

model:
	$(MAKE) -C models

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

# The bench on the RTL with coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# Four-state reset simulation, then the same on a planted fault
reset-check:
	tests/reset_check/run.sh
	tests/reset_check/run.sh --bad

# Scan shift through every chain of the placed netlist, then through a cut chain
scan-shift: place
	tests/scan_shift/run.sh $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.tsv
	tests/scan_shift/run.sh --bad $(RESULTS)/3_place.odb $(RESULTS)/scan_chains.tsv

clean:
	rm -rf $(BUILD)

# Hand-off views of the finished database
# HANDOFF_FROM holds 6_final.odb, .gds and .spef, and the views go to HANDOFF_DIR, with the logs and
# checks of each session in its work folder. No flow stage is a prerequisite, so a database from
# another run can be handed off.
HANDOFF_FROM ?= $(RESULTS)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DATABASE = $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef
HANDOFF_INPUTS = $(HANDOFF_DATABASE) flow/handoff_common.tcl
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/duffel_mlag,.gds .lef _SS.lib _SS_early.lib _TT.lib _TT_early.lib \
  _FF.lib _FF_early.lib .v .spef _func.sdc _shift.sdc _port_arrivals.tsv)
HANDOFF_CORES ?= 4
HANDOFF_RUN = $(ORFS) NUM_CORES=$(HANDOFF_CORES) WORK_HOME=$(HANDOFF_WORK) RESULTS_DIR=$(HANDOFF_WORK) \
  LOG_DIR=$(HANDOFF_WORK)/logs REPORTS_DIR=$(HANDOFF_WORK) OBJECTS_DIR=$(HANDOFF_WORK)/objects \
  HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) run

# Remake every view when the content of the database, the constraints or a script changes
handoff:
	@for file in $(HANDOFF_DATABASE) $(HANDOFF_FROM)/6_final.gds; do \
	  test -s $$file || { echo "handoff: $$file is missing or empty. The views are made from the finished"; \
	    echo "handoff: flow (make gds), or from another run's results with HANDOFF_FROM=FOLDER."; exit 1; }; \
	done
	flow/stage.sh $(HANDOFF_DIR)/stamps handoff - $(HANDOFF_DIR)/README.txt $(HANDOFF_DATABASE) \
	  $(HANDOFF_FROM)/6_final.gds $(wildcard flow/handoff_*.tcl) constraints/func.sdc constraints/shift.sdc \
	  $(wildcard tests/physical/*) -- \
	  sh -c 'rm -f $(HANDOFF_VIEWS) $(HANDOFF_DIR)/README.txt && $(MAKE) --no-print-directory handoff-views'

handoff-views: $(HANDOFF_FROM)/6_final.odb $(HANDOFF_DIR)/README.txt

$(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.gds $(HANDOFF_FROM)/6_final.spef:
	@echo "handoff: $@ is missing. The views are made from the finished flow (make gds), or from"
	@echo "handoff: another run's results with HANDOFF_FROM=FOLDER."
	@exit 1

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) $(HANDOFF_FROM)/6_final.gds flow/handoff_manifest.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_manifest.tcl RUN_LOG_NAME_STEM=manifest

# Copy the layout and the parasitics as the flow wrote them
$(HANDOFF_DIR)/duffel_mlag.gds: $(HANDOFF_FROM)/6_final.gds
$(HANDOFF_DIR)/duffel_mlag.spef: $(HANDOFF_FROM)/6_final.spef
$(HANDOFF_DIR)/duffel_mlag.gds $(HANDOFF_DIR)/duffel_mlag.spef:
	@test -s $< || { echo "handoff: $< is empty"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $< $@.part
	mv $@.part $@

$(HANDOFF_DIR)/duffel_mlag.lef $(HANDOFF_DIR)/duffel_mlag.v &: $(HANDOFF_INPUTS) flow/handoff_views.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_views.tcl RUN_LOG_NAME_STEM=views

# One session per corner writes its late and its early model
$(HANDOFF_DIR)/duffel_mlag_%.lib $(HANDOFF_DIR)/duffel_mlag_%_early.lib: $(HANDOFF_INPUTS) constraints/func.sdc \
    flow/handoff_liberty.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_liberty.tcl RUN_LOG_NAME_STEM=liberty_$* HANDOFF_CORNER=$*

# Write the mode's constraints, then read them back on the hand-off netlist
$(HANDOFF_DIR)/duffel_mlag_%.sdc: $(HANDOFF_INPUTS) constraints/%.sdc $(HANDOFF_DIR)/duffel_mlag.v \
    flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$* HANDOFF_MODE=$*
	$(HANDOFF_RUN) RUN_SCRIPT=flow/handoff_sdc_check.tcl RUN_LOG_NAME_STEM=sdc_check_$* HANDOFF_MODE=$*

# Take the port-register arrivals from the clock report
# The report fails while the design misses any of its targets, so only a missing window fails here.
$(HANDOFF_DIR)/duffel_mlag_port_arrivals.tsv: $(HANDOFF_DATABASE) constraints/func.sdc $(wildcard tests/physical/*)
	@mkdir -p $(HANDOFF_WORK)
	PHYSICAL_BUILD=$(HANDOFF_WORK)/physical tests/physical/run.sh $(HANDOFF_FROM)/6_final.odb \
	  $(HANDOFF_FROM)/6_final.spef || echo "handoff: the clock report failed, its window is checked below"
	@grep -P '^port_register_window\t(pass|miss)\t' $(HANDOFF_WORK)/physical/run/results.tsv || \
	  { echo "handoff: the clock report measured no port-register window"; exit 1; }
	@test $$(wc -l < $(HANDOFF_WORK)/physical/run/port_register_arrivals.tsv) -gt 1 || \
	  { echo "handoff: the clock report wrote no port register"; exit 1; }
	cp $(HANDOFF_WORK)/physical/run/results.tsv $(HANDOFF_WORK)/physical_results.tsv
	cp $(HANDOFF_WORK)/physical/run/port_register_arrivals.tsv $@.part
	mv $@.part $@

# Hand-off views read back as their users read them, each in a session of its own
# HANDOFF_SIGNOFF is sign-off's report on the same database, and HANDOFF_RECORD the recorded figures.
# The checks go to HANDOFF_CHECK, so that views written elsewhere can be checked without writing there.
# No check names a view as a prerequisite, because make would then remake the views in HANDOFF_DIR.
# The stamp of handoff-check reruns every session when the content of a view changes.
HANDOFF_CHECK ?= $(HANDOFF_DIR)/check
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/report.json
HANDOFF_RECORD ?= runs/signoff.csv
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_CHECK_VIEWS = $(filter-out %.gds,$(HANDOFF_VIEWS))
HANDOFF_CHECK_RUN = $(ORFS) NUM_CORES=1 WORK_HOME=$(HANDOFF_CHECK) RESULTS_DIR=$(HANDOFF_CHECK) \
  LOG_DIR=$(HANDOFF_CHECK)/logs REPORTS_DIR=$(HANDOFF_CHECK) OBJECTS_DIR=$(HANDOFF_CHECK)/objects \
  HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK=$(HANDOFF_CHECK) \
  HANDOFF_SIGNOFF=$(abspath $(HANDOFF_SIGNOFF)) HANDOFF_RECORD=$(abspath $(HANDOFF_RECORD)) run
HANDOFF_CHECK_RESULTS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/model_$(corner).tsv \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/sdc_$(mode)_$(corner).tsv)) $(HANDOFF_CHECK)/arrivals.tsv

.PHONY: handoff-check handoff-check-sessions handoff-check-bad handoff-pins handoff-list handoff-tables \
  handoff-windows handoff-scan-chains handoff-power handoff-tables-bad

# Recheck every view when the content of a view, the database, a reference or a script changes
handoff-check:
	@for file in $(HANDOFF_CHECK_VIEWS) $(HANDOFF_DATABASE) $(HANDOFF_SIGNOFF) $(HANDOFF_RECORD); do \
	  test -s $$file || { echo "handoff-check: $$file is missing or empty"; exit 1; }; \
	done
	flow/stage.sh $(HANDOFF_CHECK)/stamps check - $(HANDOFF_CHECK)/summary.txt $(HANDOFF_CHECK_VIEWS) \
	  $(HANDOFF_DATABASE) $(HANDOFF_SIGNOFF) $(HANDOFF_RECORD) $(wildcard flow/handoff_check*.tcl) \
	  $(wildcard tests/physical/*) -- \
	  sh -c 'status=0; rm -rf $(HANDOFF_CHECK_RESULTS) $(HANDOFF_CHECK)/block_*.tsv $(HANDOFF_CHECK)/summary.txt; \
	    $(MAKE) --no-print-directory -k handoff-check-sessions || status=1; \
	    $(MAKE) --no-print-directory -k handoff-check-bad || status=1; \
	    $(HANDOFF_CHECK_RUN) RUN_SCRIPT=flow/handoff_check_summary.tcl RUN_LOG_NAME_STEM=summary || status=1; \
	    exit $$status'

handoff-check-sessions: $(HANDOFF_CHECK_RESULTS)

.PRECIOUS: $(HANDOFF_CHECK)/block_%.tsv

# The routed block's own port timing, then the abstract and timing model read around it
$(HANDOFF_CHECK)/block_%.tsv: flow/handoff_check_common.tcl flow/handoff_check_block.tcl
	$(HANDOFF_CHECK_RUN) RUN_SCRIPT=flow/handoff_check_block.tcl RUN_LOG_NAME_STEM=block_$* HANDOFF_CORNER=$*

$(HANDOFF_CHECK)/model_%.tsv: $(HANDOFF_CHECK)/block_%.tsv flow/handoff_check_common.tcl flow/handoff_check_model.tcl
	$(HANDOFF_CHECK_RUN) RUN_SCRIPT=flow/handoff_check_model.tcl RUN_LOG_NAME_STEM=model_$* HANDOFF_CORNER=$*

# Both modes at every corner, one session each
define handoff_sdc_session
$(HANDOFF_CHECK)/sdc_$(1)_$(2).tsv: flow/handoff_check_common.tcl flow/handoff_check_sdc.tcl
	$$(HANDOFF_CHECK_RUN) RUN_SCRIPT=flow/handoff_check_sdc.tcl RUN_LOG_NAME_STEM=sdc_$(1)_$(2) \
	  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_session,$(mode),$(corner)))))

# A fresh clock report on the same database, compared with the delivered arrivals
$(HANDOFF_CHECK)/arrivals.tsv: $(wildcard tests/physical/*) flow/handoff_check_common.tcl flow/handoff_check_arrivals.tcl
	@mkdir -p $(HANDOFF_CHECK)
	PHYSICAL_BUILD=$(HANDOFF_CHECK)/physical tests/physical/run.sh $(HANDOFF_FROM)/6_final.odb \
	  $(HANDOFF_DIR)/duffel_mlag.spef || echo "handoff-check: the clock report failed, its arrivals are compared below"
	$(HANDOFF_CHECK_RUN) RUN_SCRIPT=flow/handoff_check_arrivals.tcl RUN_LOG_NAME_STEM=arrivals

# Every check once more on an edited copy of its view, where it must fail
handoff-check-bad: $(HANDOFF_CHECK)/block_SS.tsv $(HANDOFF_CHECK)/arrivals.tsv
	$(HANDOFF_CHECK_RUN) RUN_SCRIPT=flow/handoff_check_model.tcl RUN_LOG_NAME_STEM=model_SS_bad \
	  HANDOFF_CORNER=SS HANDOFF_BAD=1
	$(HANDOFF_CHECK_RUN) RUN_SCRIPT=flow/handoff_check_sdc.tcl RUN_LOG_NAME_STEM=sdc_func_FF_bad \
	  HANDOFF_MODE=func HANDOFF_CORNER=FF HANDOFF_BAD=1
	$(HANDOFF_CHECK_RUN) RUN_SCRIPT=flow/handoff_check_arrivals.tcl RUN_LOG_NAME_STEM=arrivals_bad HANDOFF_BAD=1

# Pin table of the integration notes, from the finished database
handoff-pins:
	@test -s $(HANDOFF_FROM)/6_final.odb || { echo "handoff-pins: $(HANDOFF_FROM)/6_final.odb is missing"; exit 1; }
	$(ORFS) NUM_CORES=1 run RUN_SCRIPT=flow/handoff_pins.tcl RUN_LOG_NAME_STEM=handoff_pins \
	  HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_PINS=$(abspath doc/pins.rst) HANDOFF_RUN_NAME=$(HANDOFF_RUN_NAME)

# Committed list of the checked views with their checksums, for HANDOFF_RUN_NAME
handoff-list:
	@test -n "$(HANDOFF_RUN_NAME)" || { echo "handoff-list: name the run, for example HANDOFF_RUN_NAME=r6"; exit 1; }
	$(ORFS) NUM_CORES=1 run RUN_SCRIPT=flow/handoff_list.tcl RUN_LOG_NAME_STEM=handoff_list \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK=$(HANDOFF_CHECK) HANDOFF_RUN_NAME=$(HANDOFF_RUN_NAME) \
	  HANDOFF_LIST=$(abspath doc/handoff-manifest.txt)

# Generated tables of the integration notes, from one run
# HANDOFF_PHYSICAL is the folder of that run's clock report (tests/physical), HANDOFF_FROM its results
# and HANDOFF_SIGNOFF its sign-off report. The pin table comes first, because the window table takes
# its edges.
HANDOFF_PHYSICAL ?= build/physical/run
HANDOFF_BUMPS ?= signoff/duffel_mlag.bumps.toml
HANDOFF_TABLES = python3 flow/handoff_tables.py
HANDOFF_TABLES_BAD = $(BUILD)/handoff_tables_bad

handoff-tables:
	@test -n "$(HANDOFF_RUN_NAME)" || { echo "handoff-tables: name the run, for example HANDOFF_RUN_NAME=r8"; exit 1; }
	$(MAKE) --no-print-directory handoff-pins
	$(MAKE) --no-print-directory handoff-windows handoff-scan-chains handoff-power handoff-tables-bad

handoff-windows:
	@test -n "$(HANDOFF_RUN_NAME)" || { echo "handoff-windows: name the run, for example HANDOFF_RUN_NAME=r8"; exit 1; }
	$(HANDOFF_TABLES) windows --arrivals $(HANDOFF_PHYSICAL)/port_register_arrivals.tsv --pins doc/pins.rst \
	  --run $(HANDOFF_RUN_NAME) --output doc/windows.rst

handoff-scan-chains:
	@test -n "$(HANDOFF_RUN_NAME)" || { echo "handoff-scan-chains: name the run, for example HANDOFF_RUN_NAME=r8"; exit 1; }
	$(HANDOFF_TABLES) scan-chains --chains $(HANDOFF_FROM)/scan_chains.tsv --run $(HANDOFF_RUN_NAME) \
	  --output doc/scan-chains.rst

handoff-power:
	@test -n "$(HANDOFF_RUN_NAME)" || { echo "handoff-power: name the run, for example HANDOFF_RUN_NAME=r8"; exit 1; }
	$(HANDOFF_TABLES) power --report $(HANDOFF_SIGNOFF) --bumps $(HANDOFF_BUMPS) \
	  --database $(HANDOFF_FROM)/6_final.odb --run $(HANDOFF_RUN_NAME) --output doc/power.rst

# Every generator once on a bad input, where it must stop with its own message and write nothing
define handoff_table_bad
	@rm -f $(HANDOFF_TABLES_BAD)/$(1).rst
	@if $(HANDOFF_TABLES) $(2) --run bad --output $(HANDOFF_TABLES_BAD)/$(1).rst > $(HANDOFF_TABLES_BAD)/$(1).log 2>&1; then \
	  cat $(HANDOFF_TABLES_BAD)/$(1).log; echo "handoff-tables-bad: $(1) passed a bad input"; exit 1; \
	elif grep "ERROR" $(HANDOFF_TABLES_BAD)/$(1).log && test ! -e $(HANDOFF_TABLES_BAD)/$(1).rst; then \
	  echo "handoff-tables-bad: $(1) failed as expected"; \
	else \
	  cat $(HANDOFF_TABLES_BAD)/$(1).log; echo "handoff-tables-bad: $(1) did not fail cleanly"; exit 1; \
	fi
endef

handoff-tables-bad:
	@mkdir -p $(HANDOFF_TABLES_BAD)
	$(call handoff_table_bad,windows_truncated,windows --arrivals tests/cases/truncated_port_register_arrivals.tsv \
	  --pins doc/pins.rst)
	$(call handoff_table_bad,windows_missing,windows --arrivals $(HANDOFF_TABLES_BAD)/none/port_register_arrivals.tsv \
	  --pins doc/pins.rst)
	$(call handoff_table_bad,scan_chains_broken,scan-chains --chains tests/cases/bad_scan_chains.tsv)
	$(call handoff_table_bad,power_unread_rail,power --report tests/cases/bad_signoff_report.json \
	  --bumps $(HANDOFF_BUMPS))
