SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

DESIGN := mesh_bridge
RESULTS := build/$(DESIGN)
export RESULTS_DIR := $(abspath $(RESULTS))
LOGS := $(RESULTS)/logs
STAMPS := $(RESULTS)/stamps
THREADS := 4
REPLAY_DEPTH ?=

OPENROAD := openroad -exit -no_init -threads $(THREADS)
RTL := $(shell jq -r '.files[]' design.json)
SETUP := flow/config.tcl flow/setup.tcl constraints/func.sdc

-include model/model.mk

.PHONY: synth floorplan pdn place cts route ci-flow clean FORCE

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
$(STAMPS)/cts.sha256: $(RESULTS)/3_place.odb flow/cts.tcl $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256
	$(call openroad_stage,cts,$(RESULTS)/3_place.odb)

cts: $(RESULTS)/4_cts.odb

# ROUTING
$(STAMPS)/route.sha256: $(RESULTS)/4_cts.odb flow/route.tcl $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha256
	$(call openroad_stage,route,$(RESULTS)/4_cts.odb)

route: $(RESULTS)/5_route.odb

# Detailed routing again from the saved global route, when only detailed routing changed.
.PHONY: droute final clock-report
droute:
	STAGE=route STAGE_INPUT=$(RESULTS)/5_1_grt.odb STAGE_OUTPUT=$(RESULTS)/5_route.odb \
		$(OPENROAD) -log $(LOGS)/droute.log flow/route.tcl

# FILL, FINAL DATABASE AND GDS
$(STAMPS)/final.sha256: $(RESULTS)/5_route.odb flow/final.tcl flow/route_image.py $(SETUP) FORCE
	$(call stamp)

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha256
	$(call openroad_stage,final,$(RESULTS)/5_route.odb)

final: $(RESULTS)/6_final.odb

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
SIGNOFF_JOBS ?= 6

function:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

reference:
	python3 -m pytest -q tests/test_reference.py

# Four-state reset simulation in Icarus. The Icarus model of the clock-gate cell stands in for the kit cell.
xcheck:
	@mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/reset_xcheck sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_64x256.sv sim/fakeregfile_128x64.sv \
		$(RTL) tests/xcheck/reset_xcheck_tb.sv 2> build/xcheck/compile.log || { cat build/xcheck/compile.log; exit 1; }
	vvp -n build/xcheck/reset_xcheck | tee build/xcheck/run.log
	grep -q "reset_xcheck: 1 passed, 0 failed" build/xcheck/run.log

# CONTINUOUS INTEGRATION
ci: reference xcheck function
	$(MAKE) ci-flow THREADS=8

clean:
	rm -rf $(RESULTS)

FORCE:
