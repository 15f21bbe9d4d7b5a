SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

DESIGN := mesh_bridge
RESULTS := build/$(DESIGN)
export RESULTS_DIR := $(abspath $(RESULTS))
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps
# Thread count of the flow stages and own checks. Placement and the tree repeat exactly only at a
# fixed count; run r18 and CI ran at eight.
THREADS := 8
REPLAY_DEPTH ?=

OPENROAD := openroad -exit -no_init -threads $(THREADS)
RTL := $(shell jq -r '.files[]' design.json)
SETUP := flow/config.tcl flow/setup.tcl constraints/func.sdc

-include model/model.mk

.PHONY: synth floorplan pdn place cts grt route ci-flow clean FORCE

# STAGE STAMPS
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so a stage is
# redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGE_INPUT and STAGE_OUTPUT name the databases that flow/setup.tcl reads and the stage script writes.
define openroad_stage
	@mkdir -p $(LOGS)
	STAGE=$(1) STAGE_INPUT=$(2) STAGE_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/$(1).log flow/$(1).tcl
endef

# SYNTHESIS
$(STAMPS)/synth.sha256: design.json $(RTL) flow/synth.tcl flow/config.tcl FORCE
	$(call stamp,REPLAY_DEPTH=$(REPLAY_DEPTH))

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	TMPDIR=/tmp $(if $(REPLAY_DEPTH),REPLAY_DEPTH=$(REPLAY_DEPTH)) SYNTH_NETLIST=$@ yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl

synth: $(RESULTS)/1_synth.v

# FLOORPLAN
$(STAMPS)/floorplan.sha256: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/scan.tcl $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call openroad_stage,floorplan,$(RESULTS)/1_synth.v)

floorplan: $(RESULTS)/2_floorplan.odb

# POWER GRID
$(STAMPS)/pdn.sha256: $(RESULTS)/2_floorplan.odb flow/pdn.tcl $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/2_1_pdn.odb: $(STAMPS)/pdn.sha256
	$(call openroad_stage,pdn,$(RESULTS)/2_floorplan.odb)

pdn: $(RESULTS)/2_1_pdn.odb

# PLACEMENT
$(STAMPS)/place.sha256: $(RESULTS)/2_1_pdn.odb flow/place.tcl flow/scan.tcl flow/spares.tcl flow/layout_image.py $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha256
	$(call openroad_stage,place,$(RESULTS)/2_1_pdn.odb)

place: $(RESULTS)/3_place.odb

# CLOCK TREE
# The tree (4_1_tree.odb), then the port-register balance and timing repair on it (4_cts.odb). Both
# run as the stage cts of flow/config.tcl, with both corners loaded.
$(STAMPS)/cts.sha256: $(RESULTS)/3_place.odb flow/cts.tcl flow/clock_tools.tcl flow/scan.tcl $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/4_1_tree.odb: $(STAMPS)/cts.sha256
	$(call openroad_stage,cts,$(RESULTS)/3_place.odb)

$(STAMPS)/cts_repair.sha256: $(RESULTS)/4_1_tree.odb flow/cts_repair.tcl flow/clock_tools.tcl flow/scan.tcl $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts_repair.sha256
	@mkdir -p $(LOGS)
	STAGE=cts STAGE_INPUT=$(RESULTS)/4_1_tree.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/cts_repair.log flow/cts_repair.tcl

cts: $(RESULTS)/4_cts.odb

# ROUTING
# Global routing with the repairs around it (flow/grt.tcl, 5_1_grt.odb), then detailed routing from
# its guides (flow/route.tcl, 5_route.odb). Both run as the stage route of flow/config.tcl.
$(STAMPS)/grt.sha256: $(RESULTS)/4_cts.odb flow/grt.tcl flow/reports.tcl $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha256
	@mkdir -p $(LOGS)
	STAGE=route STAGE_INPUT=$(RESULTS)/4_cts.odb STAGE_OUTPUT=$@ $(OPENROAD) -log $(LOGS)/grt.log flow/grt.tcl

grt: $(RESULTS)/5_1_grt.odb

# The router keeps every worker of a batch, a quarter of the die, until the batch ends, so its memory
# does not depend on the thread count (run r17). The count is pinned, since the route depends on it.
ROUTE_THREADS := 12

$(STAMPS)/route.sha256: $(RESULTS)/5_1_grt.odb flow/route.tcl $(SETUP) FORCE
	$(call stamp,DROUTE_END_ITER=$(DROUTE_END_ITER) THREADS=$(ROUTE_THREADS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	STAGE=route STAGE_INPUT=$(RESULTS)/5_1_grt.odb STAGE_OUTPUT=$@ \
		openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/route.log flow/route.tcl

route: $(RESULTS)/5_route.odb

# POST-ROUTE ECO
# Setup, hold, slew and capacitance repaired on extracted parasitics, and only the touched nets routed
# again (flow/eco.tcl), in two passes: the second repairs what the first's extracted routes show.
# Each pass swaps thresholds first in a session of its own (5_2_eco_0.odb, 5_2_eco_2.odb), then
# repairs what is left and routes (5_2_eco_1.odb, 5_2_eco_3.odb); a last swap session, which needs no
# route, swaps thresholds for setup and writes its swaps, which flow/eco_apply.tcl applies to
# 5_2_eco_3.odb as 5_2_eco.odb, with a slower threshold for the launching register (or a port path's
# cells) of any hold path under the margin and a faster one for the driver of any pin over the slew
# limit, all judged on the extracted routes.
# Its detailed route runs at the route stage's pinned thread count.
$(STAMPS)/eco.sha256: $(RESULTS)/5_route.odb flow/eco.tcl flow/eco_apply.tcl flow/wire_check.tcl flow/reports.tcl $(SETUP) FORCE
	$(call stamp,THREADS=$(ROUTE_THREADS))

$(RESULTS)/5_2_eco.odb: $(STAMPS)/eco.sha256
	@mkdir -p $(LOGS)
	ECO_PHASE=extract STAGE=route STAGE_INPUT=$(RESULTS)/5_route.odb STAGE_OUTPUT=$@ \
		openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco_extract.log flow/eco.tcl
	ECO_PHASE=swap ECO_PASS=1 ECO_SPEF=$(RESULTS)/5_2_eco_before.spef STAGE=route STAGE_INPUT=$(RESULTS)/5_route.odb \
		STAGE_OUTPUT=$(RESULTS)/5_2_eco_0.odb \
		openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco_swap.log flow/eco.tcl
	ECO_PHASE=repair ECO_PASS=1 ECO_SPEF=$(RESULTS)/5_2_eco_before.spef STAGE=route STAGE_INPUT=$(RESULTS)/5_2_eco_0.odb \
		STAGE_OUTPUT=$(RESULTS)/5_2_eco_1.odb \
		openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco.log flow/eco.tcl
	ECO_PHASE=swap ECO_PASS=2 ECO_SPEF=$(RESULTS)/5_2_eco_1.spef STAGE=route STAGE_INPUT=$(RESULTS)/5_2_eco_1.odb \
		STAGE_OUTPUT=$(RESULTS)/5_2_eco_2.odb \
		openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco_swap_2.log flow/eco.tcl
	ECO_PHASE=repair ECO_PASS=2 ECO_SPEF=$(RESULTS)/5_2_eco_1.spef STAGE=route STAGE_INPUT=$(RESULTS)/5_2_eco_2.odb \
		STAGE_OUTPUT=$(RESULTS)/5_2_eco_3.odb \
		openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco_2.log flow/eco.tcl
	ECO_PHASE=swap ECO_PASS=3 ECO_SPEF=$(RESULTS)/5_2_eco_3.spef STAGE=route STAGE_INPUT=$(RESULTS)/5_2_eco_3.odb \
		STAGE_OUTPUT=$@ \
		openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco_swap_3.log flow/eco.tcl
	ECO_SWAPS=$(RESULTS)/5_2_eco_swaps.txt ECO_SPEF=$(RESULTS)/5_2_eco_3.spef STAGE_INPUT=$(RESULTS)/5_2_eco_3.odb \
		STAGE_OUTPUT=$@ openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(LOGS)/eco_apply.log flow/eco_apply.tcl

eco: $(RESULTS)/5_2_eco.odb

.PHONY: eco final clock-report

# FILL, FINAL DATABASE AND GDS
$(STAMPS)/final.sha256: $(RESULTS)/5_2_eco.odb flow/final.tcl flow/wire_check.tcl flow/outputs.tcl flow/reports.tcl flow/route_image.py $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha256
	$(call openroad_stage,final,$(RESULTS)/5_2_eco.odb)

final: $(RESULTS)/6_final.odb

# DENSITY AND MARKER MAPS
# Both maps of a die share one frame, so they can be laid side by side. They read their inputs only and never
# start a stage. DRC_REPORT names another report of the router, such as a snapshot's.
DRC_REPORT ?= $(RESULTS)/reports/5_route_drc.rpt
.PHONY: density-map marker-map route-picture
density-map:
	@mkdir -p $(RESULTS)/reports
	klayout -zz -rd def_file=$(RESULTS)/3_place.def -rd image=$(RESULTS)/3_place_density.png \
		-r flow/density_map.py | tee $(RESULTS)/reports/3_place_density.txt

marker-map:
	klayout -zz -rd drc_report=$(DRC_REPORT) -rd def_file=$(RESULTS)/3_place.def \
		-rd image=$(basename $(DRC_REPORT)).png -r flow/marker_map.py | tee $(basename $(DRC_REPORT))_markers.txt

# Redraws the routed pictures from the final DEF, with ROUTE_WINDOW=x0,y0,x1,y1 in um if given.
ROUTE_WINDOW ?=
route-picture:
	klayout -zz -rd def_file=$(RESULTS)/6_final.def -rd image=$(RESULTS)/6_final.png \
		$(if $(ROUTE_WINDOW),-rd window=$(ROUTE_WINDOW)) -r flow/route_image.py

# HAND-OFF VIEWS
# One OpenROAD session a view on the final database and its SPEF, then copies of the netlist, SPEF and
# GDS. Views, stamp and logs go beside the database, so another revision's database gets its own set.
# The SDC views are written by write_sdc from the loaded design rather than copied from constraints/,
# so each at_mean_arrival is resolved to a reference pin and no file outside the repository is named.
# ESTIMATED_PARASITICS=1 lets a trial on an earlier database (VIEWS_INPUT=build/mesh_bridge/4_cts.odb)
# go without SPEF.
VIEWS_INPUT ?= $(RESULTS)/6_final.odb
VIEWS_HOME := $(patsubst %/,%,$(dir $(VIEWS_INPUT)))
VIEWS := $(VIEWS_HOME)/views
VIEWS_STEM := $(basename $(VIEWS_INPUT))
ESTIMATED_PARASITICS ?= 0
VIEWS_SPEF := $(if $(filter 1,$(ESTIMATED_PARASITICS)),$(wildcard $(VIEWS_STEM).spef),$(VIEWS_STEM).spef)
VIEWS_STAMP := $(VIEWS_HOME)/stamps/views.sha256
VIEW_COPIES := $(addprefix $(VIEWS)/$(DESIGN),.v .spef .gds)
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef .pins .sdc _shift.sdc _slow.lib _fast.lib) $(VIEW_COPIES)

define views_session
	@mkdir -p $(VIEWS_HOME)/logs
	VIEW=$(1) VIEWS_DIR=$(VIEWS) STAGE_INPUT=$(VIEWS_INPUT) ESTIMATED_PARASITICS=$(ESTIMATED_PARASITICS) \
		$(OPENROAD) -log $(VIEWS_HOME)/logs/views_$(1).log flow/views.tcl
endef

.PHONY: views
$(VIEWS_STAMP): $(VIEWS_INPUT) $(VIEWS_SPEF) flow/views.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(call stamp,ESTIMATED_PARASITICS=$(ESTIMATED_PARASITICS))

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).pins &: $(VIEWS_STAMP)
	$(call views_session,physical)

$(VIEWS)/$(DESIGN).sdc: $(VIEWS_STAMP)
	$(call views_session,func)

$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS_STAMP)
	$(call views_session,shift)

$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib: $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).sdc
	$(call views_session,$*)

$(VIEW_COPIES): $(VIEWS)/$(DESIGN).%: $(VIEWS_STEM).% $(VIEWS_STAMP)
	cp $< $@

views: $(VIEW_FILES)
	tclsh scripts/check_views.tcl $(VIEWS) $(DESIGN)

# A broken copy of the views (a pin, an obstruction layer, a sourced file and the fast Liberty view)
# must fail check_views on every rule listed in tests/cases/views/expected_failures.txt.
VIEWS_CASE := $(VIEWS_HOME)/cases/views
.PHONY: views-case
views-case: $(VIEW_FILES)
	rm -rf $(VIEWS_CASE) && mkdir -p $(VIEWS_CASE)
	cp $(addprefix $(VIEWS)/$(DESIGN),.lef .pins .sdc _shift.sdc _slow.lib _fast.lib) $(VIEWS_CASE)/
	python3 tests/cases/views/break_views.py $(VIEWS_CASE) $(DESIGN)
	! tclsh scripts/check_views.tcl $(VIEWS_CASE) $(DESIGN) > $(VIEWS_CASE)/check.log
	@while read -r rule; do \
		grep -q "^FAIL $$rule:" $(VIEWS_CASE)/check.log || { echo "views case: FAIL, no FAIL line for $$rule"; exit 1; }; \
	done < tests/cases/views/expected_failures.txt
	@echo "views case: PASS, check_views failed on all $$(grep -c . tests/cases/views/expected_failures.txt) expected rules"

# CLOCK REPORT
# Port register skew, insertion delay, SRAM clock offset, hold buffers and clock slew of one stage's database.
CLOCK_STAGE ?= 4_cts
clock-report: $(RESULTS)/$(CLOCK_STAGE).odb
	@mkdir -p $(LOGS)
	STAGE_INPUT=$< $(OPENROAD) -log $(LOGS)/clock_report_$(CLOCK_STAGE).log scripts/clock_report.tcl

# CI FLOW
# Synthesis through placement, the placed database's own checks and the floorplan and scan rules, then the early
# sign-off of constraints and taps.
ci-flow: $(RESULTS)/3_place.odb
	STAGE=check STAGE_INPUT=$< $(OPENROAD) -log $(LOGS)/check.log flow/check.tcl
	STAGE_INPUT=$< $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $< --out build/signoff/early

# SCAN SHIFT AND SLVT SHARE
CHECK_INPUT ?= $(RESULTS)/6_final.odb
SCAN_CHAINS ?= $(dir $(CHECK_INPUT))scan_chains.txt
.PHONY: scan-shift slvt-share
scan-shift: $(CHECK_INPUT)
	scripts/scan_shift.sh $< $(SCAN_CHAINS)

slvt-share: $(CHECK_INPUT)
	@mkdir -p $(LOGS)
	STAGE_INPUT=$< $(OPENROAD) -log $(LOGS)/slvt_share.log scripts/slvt_share.tcl

# FUNCTION CHECKS
.PHONY: ci function xcheck reference
SIGNOFF_JOBS ?= 5
COVERAGE_JOBS ?= 2

# Coverage runs as a sign-off call of its own beside the other checks. One call starts another bench build
# only while it has a core to spare, so in a single call of seven jobs the mutant build waited until the bench
# or the coverage build had ended.
function:
	@mkdir -p build/signoff
	signoff run signoff/$(DESIGN).toml -j $(COVERAGE_JOBS) --only coverage --out build/signoff/coverage \
		> build/signoff/coverage.log 2>&1 & \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function \
		|| failed=1; \
	wait $$! || failed=1; \
	cat build/signoff/coverage.log; \
	test -z "$${failed:-}"

reference:
	python3 -m pytest -q tests/test_reference.py

# Four-state reset simulation in Icarus. The Icarus model of the clock-gate cell stands in for the kit cell.
xcheck:
	@mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/reset_xcheck sim/ICGx1_ASAP7_75t_L.v sim/BUFx2_ASAP7_75t_L.v sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv \
		$(RTL) tests/xcheck/reset_xcheck_tb.sv 2> build/xcheck/compile.log || { cat build/xcheck/compile.log; exit 1; }
	vvp -n build/xcheck/reset_xcheck | tee build/xcheck/run.log
	grep -q "reset_xcheck: 1 passed, 0 failed" build/xcheck/run.log

# CONTINUOUS INTEGRATION
# Every check starts at once and runs to its end whatever the others give. The flow to placement takes eight
# threads and the function checks the other seven of the machine's fifteen cores.
ci:
	$(MAKE) -j 4 --keep-going --output-sync=target reference xcheck function ci-flow THREADS=8

clean:
	rm -rf $(RESULTS)

FORCE:

# UTILIZATION, SPARES AND FLOORPLAN RULES
# Each runs on CHECK_INPUT, the final database unless given.
.PHONY: utilization spares floorplan-check power-sources
utilization: $(CHECK_INPUT)
	@mkdir -p $(LOGS)
	STAGE_INPUT=$< $(OPENROAD) -log $(LOGS)/utilization.log scripts/check_utilization.tcl

spares: $(CHECK_INPUT)
	@mkdir -p $(LOGS)
	STAGE_INPUT=$< $(OPENROAD) -log $(LOGS)/spares.log scripts/check_spares.tcl

floorplan-check: $(CHECK_INPUT)
	@mkdir -p $(LOGS)
	STAGE_INPUT=$< $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# IR-drop feed points at the crossings of the processor grid with the M7 straps. The file is kept
# in signoff/ beside the configuration that includes it.
power-sources: $(CHECK_INPUT)
	STAGE_INPUT=$< SOURCES_OUTPUT=signoff/$(DESIGN).sources.toml $(OPENROAD) scripts/power_sources.tcl

# BAD-INPUT CASES
# Each breaks a copy of CHECK_INPUT in memory and expects its check to fail with the listed rules.
CASE_DIR := $(RESULTS)/cases
.PHONY: utilization-case spares-case floorplan-case scan-shift-case
utilization-case: $(CHECK_INPUT)
	CASE_DIR=$(CASE_DIR) THREADS=$(THREADS) scripts/bad_input.sh utilization scripts/check_utilization.tcl $<

spares-case: $(CHECK_INPUT)
	CASE_DIR=$(CASE_DIR) THREADS=$(THREADS) scripts/bad_input.sh spares scripts/check_spares.tcl $<

floorplan-case: $(CHECK_INPUT)
	CASE_DIR=$(CASE_DIR) THREADS=$(THREADS) scripts/bad_input.sh floorplan scripts/check_floorplan.tcl $<

# Chain 5 skips a flop and chain 9 has an open scan input.
scan-shift-case: $(CHECK_INPUT)
	@mkdir -p $(CASE_DIR)/scan_shift
	STAGE_INPUT=$< SCAN_CHAINS=$(SCAN_CHAINS) STAGE_OUTPUT=$(CASE_DIR)/scan_shift/broken.v \
		$(OPENROAD) -log $(CASE_DIR)/scan_shift/break.log tests/scan/break_scan_chain.tcl
	! SCAN_DIR=$(CASE_DIR)/scan_shift/run THREADS=$(THREADS) scripts/scan_shift.sh $(CASE_DIR)/scan_shift/broken.v $(SCAN_CHAINS)
	grep -q "^chain  5: FAIL" $(CASE_DIR)/scan_shift/run/scan_shift.log
	grep -q "^chain  9: FAIL" $(CASE_DIR)/scan_shift/run/scan_shift.log
	@echo "scan_shift case: PASS, chains 5 and 9 fail"

# SIGN-OFF
# Builds A0 to GDS and its views, then B0 from the routed A0 with its views, then runs the sign-off
# command on both revisions (their figures go to runs/signoff.csv) and every own check and bad-input
# case, each to its end whatever the others gave. The checks never rebuild a final database, so a failed
# build costs one attempt and its checks fail on the missing file. A row passes on exit code 0, and a
# sign-off row only on SIGNOFF PASS. The target fails if any row did.
# The work runs in branches that the machine's memory allows side by side:
#   - B0 synthesis and the reset simulation beside the A0 layout, which needs the route's twelve threads;
#   - once A0's final database is there, A0's views, its sign-off run and then its own checks in one
#     branch, and B0's layout, views, sign-off run and own checks in another. The B0 route (about 30 GB
#     at its peak) overlaps the A0 sign-off run.
# Each row of the summary gives its wall time and verdict; its last row gives the whole target's time only.
SUMMARY := $(RESULTS)/signoff_summary.txt
CHECK_MAKE := $(MAKE) -o $(RESULTS)/6_final.odb
B0_CHECK_MAKE = $(CHECK_MAKE) -o $(B0)/6_final.odb
SIGNOFF_THREADS ?= 7
CHECK_THREADS ?= 4
define signoff_row
	rc=0; t0=$$(date +%s); $(2) || rc=$$?; echo "$(1)|$$rc|$$(( $$(date +%s) - t0 ))" >> $(SUMMARY)
endef
define signoff_run
	{ signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --record --out build/signoff/$(2) > $(LOGS)/signoff_$(2).log 2>&1; \
	grep -q "^SIGNOFF PASS" $(LOGS)/signoff_$(2).log; }
endef

.PHONY: signoff signoff-a0-branch signoff-b0-branch
signoff:
	@mkdir -p $(LOGS) && rm -f $(SUMMARY) $(LOGS)/signoff_*.log
	t_start=$$(date +%s); \
	( $(call signoff_row,b0-synth,$(MAKE) b0-synth); $(call signoff_row,xcheck,$(MAKE) xcheck) ) & pre=$$!; \
	$(call signoff_row,layout,$(MAKE) final); \
	wait $$pre; \
	$(MAKE) signoff-a0-branch & a0=$$!; \
	$(MAKE) signoff-b0-branch & b0=$$!; \
	wait $$a0; wait $$b0; \
	echo "make signoff|total|$$(( $$(date +%s) - t_start ))" >> $(SUMMARY)
	@echo
	@for log in $(LOGS)/signoff_full.log $(LOGS)/signoff_b0.log; do \
		echo "$$log: $$(grep -h "^SIGNOFF " $$log | tail -1 || echo "no verdict")"; done
	@awk -F'|' '{ printf "%-18s %-16s %3d min\n", $$1, $$2 == "total" ? "whole target" : $$2 == 0 ? "pass" : "FAIL (exit " $$2 ")", ($$3 + 30) / 60 }' $(SUMMARY)
	@awk -F'|' '$$2 != "total" && $$2 != 0 { failed++ } END { printf "%d of %d failed\n", failed, NR - 1; exit failed > 0 }' $(SUMMARY)

signoff-a0-branch:
	$(call signoff_row,power-sources,$(CHECK_MAKE) power-sources)
	$(call signoff_row,views,$(CHECK_MAKE) -j 3 views)
	$(call signoff_row,signoff,$(call signoff_run,$(DESIGN),full))
	$(call signoff_row,scan-shift,$(CHECK_MAKE) scan-shift THREADS=$(CHECK_THREADS) SCAN_DIR=$(abspath build/scan/a0))
	$(call signoff_row,clock-report,$(CHECK_MAKE) clock-report CLOCK_STAGE=6_final THREADS=$(CHECK_THREADS))
	$(call signoff_row,slvt-share,$(CHECK_MAKE) slvt-share THREADS=$(CHECK_THREADS))
	$(call signoff_row,utilization,$(CHECK_MAKE) utilization THREADS=$(CHECK_THREADS))
	$(call signoff_row,spares,$(CHECK_MAKE) spares THREADS=$(CHECK_THREADS))
	$(call signoff_row,floorplan-check,$(CHECK_MAKE) floorplan-check THREADS=$(CHECK_THREADS))
	$(call signoff_row,utilization-case,$(CHECK_MAKE) utilization-case THREADS=$(CHECK_THREADS))
	$(call signoff_row,spares-case,$(CHECK_MAKE) spares-case THREADS=$(CHECK_THREADS))
	$(call signoff_row,floorplan-case,$(CHECK_MAKE) floorplan-case THREADS=$(CHECK_THREADS))
	$(call signoff_row,scan-shift-case,$(CHECK_MAKE) scan-shift-case THREADS=$(CHECK_THREADS))
	$(call signoff_row,views-case,$(CHECK_MAKE) views-case THREADS=$(CHECK_THREADS))

signoff-b0-branch:
	$(call signoff_row,b0-layout,$(CHECK_MAKE) b0-layout)
	$(call signoff_row,b0-views,$(B0_CHECK_MAKE) -j 3 views VIEWS_INPUT=$(B0)/6_final.odb)
	$(call signoff_row,signoff-b0,$(call signoff_run,$(DESIGN)_b0,b0))
	$(call signoff_row,b0-scan-shift,$(B0_CHECK_MAKE) scan-shift CHECK_INPUT=$(B0)/6_final.odb THREADS=$(CHECK_THREADS) SCAN_DIR=$(abspath build/scan/b0))
	$(call signoff_row,b0-cones,$(B0_CHECK_MAKE) b0-cones THREADS=$(CHECK_THREADS))
	$(call signoff_row,b0-cones-case,$(B0_CHECK_MAKE) b0-cones-case THREADS=$(CHECK_THREADS))

# B0 RTL AND SYNTHESIS
# The B0 RTL is a copy of rtl/ with eco/b0_rtl.patch applied, and its design.json is the A0 one with
# the RTL paths moved to that copy. The patch is applied with no fuzz, so an edit to any of its context
# lines in the A0 RTL stops the build.
B0 := build/b0
B0_RTL := $(patsubst rtl/%,$(B0)/rtl/%,$(RTL))

.PHONY: b0-rtl b0-synth
$(B0)/design.json: design.json $(RTL) eco/b0_rtl.patch
	rm -rf $(B0)/rtl $@
	mkdir -p $(B0)
	cp -r rtl $(B0)/rtl
	patch -p1 -d $(B0) --fuzz=0 --no-backup-if-mismatch < eco/b0_rtl.patch
	jq '.files |= map(sub("^rtl/"; "$(B0)/rtl/")) | .bench.defines = ["MESH_BRIDGE_B0"] | .generated = "by make b0-rtl from design.json and eco/b0_rtl.patch"' design.json > $@

$(B0_RTL): $(B0)/design.json ;

b0-rtl: $(B0)/design.json

$(B0)/stamps/synth.sha256: $(B0)/design.json $(B0_RTL) flow/synth.tcl flow/config.tcl FORCE
	$(call stamp)

$(B0)/1_synth.v: $(B0)/stamps/synth.sha256
	@mkdir -p $(B0)/logs
	TMPDIR=/tmp DESIGN_JSON=$(B0)/design.json SYNTH_NETLIST=$@ yosys -q -l $(B0)/logs/synth.log -c flow/synth.tcl

b0-synth: $(B0)/1_synth.v

# B0 LAYOUT
# The ECO scripts rewire spares on the routed A0 database, route the touched nets at the route
# stage's pinned thread count, and end with A0's GDS and extraction steps (flow/outputs.tcl). An
# unrouted database (the clock tree stage) can stand in to try them with B0_UNROUTED=1 and B0_DIR
# elsewhere, since its outputs are no B0 layout.
B0_DIR ?= $(B0)
B0_INPUT ?= $(RESULTS)/6_final.odb
B0_UNROUTED ?= 0
ECO_SCRIPTS := eco/b0.tcl eco/b0_credit.tcl eco/b0_replay_flag.tcl flow/wire_check.tcl
.PHONY: b0-layout b0-cones b0-cones-case

# The stamp holds the content of the A0 database and the scripts, so the B0 layout is drawn again
# when they change, also when make is told to take the A0 database as it is (make -o).
$(B0_DIR)/stamps/layout.sha256: $(B0_INPUT) $(ECO_SCRIPTS) flow/scan.tcl flow/outputs.tcl flow/reports.tcl flow/route_image.py $(SETUP) FORCE
	$(call stamp,B0_UNROUTED=$(B0_UNROUTED) THREADS=$(ROUTE_THREADS))

$(B0_DIR)/6_final.odb: $(B0_DIR)/stamps/layout.sha256
	@mkdir -p $(B0_DIR)/logs
	STAGE=final STAGE_INPUT=$(B0_INPUT) STAGE_OUTPUT=$@ B0_UNROUTED=$(B0_UNROUTED) \
		openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(B0_DIR)/logs/b0.log eco/b0.tcl

b0-layout: $(B0_DIR)/6_final.odb

# Setup slack at SS of the credit-to-issue path on the extracted A0 (before change a) and B0 (after it).
.PHONY: b0-credit-slack
b0-credit-slack: $(B0_INPUT) $(B0_DIR)/6_final.odb
	@for db in $^; do \
		STAGE_INPUT=$$db $(OPENROAD) -log $(B0_DIR)/logs/credit_slack_$$(basename $$(dirname $$db)).log eco/credit_slack.tcl \
			| grep "^credit_slack:" || exit 1; \
	done

# The logic that the scripts changed, proved against the B0 RTL.
b0-cones: $(B0)/design.json $(B0_DIR)/6_final.odb
	CONE_DIR=$(B0_DIR)/cones B0_RTL=$(B0)/rtl B0_NETLIST=$(B0_DIR)/6_final.v B0_SPARES=$(B0_DIR)/b0_spares.txt \
		yosys -q -l $(B0_DIR)/logs/cones.log -c eco/check_cones.tcl | tee $(B0_DIR)/logs/cones.txt

# The flag's clear term moved to write-data bit 3 must fail the flag's next state and nothing else.
b0-cones-case: $(B0)/design.json $(B0_DIR)/6_final.odb
	@mkdir -p $(B0_DIR)/cases
	STAGE_INPUT=$(B0_DIR)/6_final.odb B0_SPARES=$(B0_DIR)/b0_spares.txt STAGE_OUTPUT=$(B0_DIR)/cases/broken.v \
		$(OPENROAD) -log $(B0_DIR)/cases/break.log tests/cases/b0_cones/break_b0_cones.tcl
	! CONE_DIR=$(B0_DIR)/cases/cones B0_RTL=$(B0)/rtl B0_NETLIST=$(B0_DIR)/cases/broken.v B0_SPARES=$(B0_DIR)/b0_spares.txt \
		yosys -q -l $(B0_DIR)/cases/cones.log -c eco/check_cones.tcl > $(B0_DIR)/cases/cones.txt
	cat $(B0_DIR)/cases/cones.txt
	grep -q "^FAIL flag next state:" $(B0_DIR)/cases/cones.txt
	grep -q "^PASS credit buffer input:" $(B0_DIR)/cases/cones.txt
	grep -q "^PASS read data bit 4:" $(B0_DIR)/cases/cones.txt
	@echo "b0_cones case: PASS, the flag next state fails and the other points pass"
