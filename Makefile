# vrx: synthesis, floorplan and placement, and the sign-off runs that CI makes

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# build/ may be a link to a cache folder that a new machine has yet to make.
$(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; fi)

VARIANT ?= base
THREADS ?= 8
FLOW_DIR := build/flow/$(VARIANT)
BASE_DIR := build/flow/base
LOG_DIR := $(FLOW_DIR)/logs
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAGE_ENV := VRX_BUILD=$(FLOW_DIR)
# The detailed router (about 25 GB) and the signoff run (about 22 GB) do not
# fit side by side in 47 GB, so each such step waits for this lock while the
# two revisions' other steps run beside them.
HEAVY := flock build/.heavy

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl constraints/func.sdc

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, and the instantiated clock gates are kept anyway.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_DIR := $(FLOW_DIR)/orfs
ORFS_RESULT := $(ORFS_DIR)/results/asap7/vrx/$(VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_DIR) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts check-clock-tree route final eco check-eco-faults pin-tables image bench early check-floorplan model ci FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_3_scan.odb
place: $(FLOW_DIR)/3_2_detail_place.odb

# A stage runs again when the content of its inputs changes, whatever their
# dates: each has a stamp of their hashes that is rewritten only on a change.
define stamp
@mkdir -p $(@D) $(LOG_DIR)
@{ echo "$(STAMP_TEXT)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The base's stages up to the repair round. The ECO revision has its own,
# after these.
ifneq ($(VARIANT),eco)

# Synthesis, which reads the list of RTL files but nothing else of design.json
$(FLOW_DIR)/1_synth.inputs: private STAMP_TEXT = $(RTL)
$(FLOW_DIR)/1_synth.inputs: flow/config.mk flow/synth_arrays.tcl constraints/func.sdc $(RTL) FORCE
	$(stamp)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	rm -rf $(ORFS_DIR)
	TMPDIR=/tmp $(ORFS) $(CURDIR)/$(ORFS_RESULT)/1_2_yosys.v 2>&1 | tee $(LOG_DIR)/1_synth.log > /dev/null
	cp $(ORFS_DIR)/reports/asap7/vrx/$(VARIANT)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	@awk '/cells$$/ {print "synthesis: " $$1 " cells"; exit}' $(FLOW_DIR)/1_synth_stat.txt
	@awk '/_ASAP7_75t_SL$$/ {slvt += $$1} / cells$$/ && !all {all = $$1} END {printf "synthesis: %d SLVT cells, %.1f%%\n", slvt, 100 * slvt / all}' $(FLOW_DIR)/1_synth_stat.txt

# Floorplan, power grid and scan flops
$(FLOW_DIR)/2_1_floorplan.inputs: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.inputs
	$(STAGE_ENV) VRX_NETLIST=$(FLOW_DIR)/1_synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_1_floorplan.log

$(FLOW_DIR)/2_2_power.inputs: $(FLOW_DIR)/2_1_floorplan.odb flow/power.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/2_2_power.odb: $(FLOW_DIR)/2_2_power.inputs
	$(STAGE_ENV) $(OPENROAD) flow/power.tcl 2>&1 | tee $(LOG_DIR)/2_2_power.log

$(FLOW_DIR)/2_3_scan.inputs: $(FLOW_DIR)/2_2_power.odb flow/scan.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_3_scan.inputs
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/2_3_scan.log

# Placement
$(FLOW_DIR)/3_1_global_place.inputs: $(FLOW_DIR)/2_3_scan.odb flow/global_place.tcl flow/scan_chains.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/3_1_global_place.inputs
	$(STAGE_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global_place.log

$(FLOW_DIR)/3_2_detail_place.inputs: $(FLOW_DIR)/3_1_global_place.odb flow/detail_place.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/3_2_detail_place.odb: $(FLOW_DIR)/3_2_detail_place.inputs
	$(STAGE_ENV) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/3_2_detail_place.log

# Clock tree, with timing repair on the propagated clocks
cts: $(FLOW_DIR)/4_1_cts.odb

$(FLOW_DIR)/4_1_cts.inputs: $(FLOW_DIR)/3_2_detail_place.odb flow/cts.tcl constraints/shift.sdc $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.inputs
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/4_1_cts.log

check-clock-tree: $(FLOW_DIR)/4_1_cts.odb
	ODB=$(FLOW_DIR)/4_1_cts.odb OUT=$(FLOW_DIR)/clock_tree $(OPENROAD) checks/clock_tree.tcl 2>&1 | tee $(LOG_DIR)/check_clock_tree.log

# Routing on M1 to M7, the scripted ECO on the routed database, fill and GDS
route: $(FLOW_DIR)/5_2_detail_route.odb
final: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/5_1_global_route.inputs: $(FLOW_DIR)/4_1_cts.odb flow/global_route.tcl constraints/shift.sdc $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/5_1_global_route.inputs
	$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_global_route.log

# A trial route may stop early, with its violations left in: ROUTE_PASSES
# is the detailed router's last iteration (-droute_end_iter, so 1 gives the
# first pass and one repair pass). ECO=0 takes the routed database to fill
# and GDS without the repair round.
ROUTE_PASSES ?=
ECO ?= 1
ROUTE_ENV := $(STAGE_ENV) VRX_ROUTE_PASSES=$(ROUTE_PASSES)

$(FLOW_DIR)/5_2_detail_route.inputs: private STAMP_TEXT = $(ROUTE_PASSES)
$(FLOW_DIR)/5_2_detail_route.inputs: $(FLOW_DIR)/5_1_global_route.odb flow/detail_route.tcl flow/routing.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/5_2_detail_route.odb: $(FLOW_DIR)/5_2_detail_route.inputs
	$(ROUTE_ENV) $(HEAVY) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOG_DIR)/5_2_detail_route.log

$(FLOW_DIR)/5_3_eco.inputs: private STAMP_TEXT = $(ROUTE_PASSES) eco $(ECO)
$(FLOW_DIR)/5_3_eco.inputs: $(FLOW_DIR)/5_2_detail_route.odb flow/eco.tcl flow/routing.tcl flow/slew.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.inputs
ifeq ($(ECO),0)
	cp $(FLOW_DIR)/5_2_detail_route.odb $@
else
	$(ROUTE_ENV) $(HEAVY) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log
endif

# The ECO's stages are made by its own variant.
build/flow/eco/5_1_global_route.odb: FORCE
	$(MAKE) --no-print-directory VARIANT=eco $@
else
# The ECO revision starts from the base's final database, which the base's
# own rules build, and shares the base's final stage and GDS.
route: $(FLOW_DIR)/5_2_detail_route.odb
final: $(FLOW_DIR)/6_final.gds

$(BASE_DIR)/6_final.odb $(BASE_DIR)/1_synth.v: FORCE
	$(MAKE) --no-print-directory VARIANT=base $@

# The ECO changes no logic, so its synthesized netlist is the base's.
$(FLOW_DIR)/1_synth.v: $(BASE_DIR)/1_synth.v
	@mkdir -p $(@D) $(LOG_DIR)
	cp $< $@

ECO_SCRIPTS := eco/frozen.tcl eco/func.sdc doc/pins_eco.inc flow/routing.tcl flow/ports.tcl $(SETTINGS)
ROUTE_PASSES ?=
ECO ?= 1
ROUTE_ENV := $(STAGE_ENV) VRX_ROUTE_PASSES=$(ROUTE_PASSES)

$(FLOW_DIR)/5_1_global_route.inputs: $(BASE_DIR)/6_final.odb $(FLOW_DIR)/1_synth.v eco/place.tcl $(ECO_SCRIPTS) FORCE
	$(stamp)

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/5_1_global_route.inputs
	$(STAGE_ENV) VRX_BASE_ODB=$(BASE_DIR)/6_final.odb $(OPENROAD) eco/place.tcl 2>&1 | tee $(LOG_DIR)/5_1_global_route.log

$(FLOW_DIR)/5_2_detail_route.inputs: private STAMP_TEXT = $(ROUTE_PASSES)
$(FLOW_DIR)/5_2_detail_route.inputs: $(FLOW_DIR)/5_1_global_route.odb eco/route.tcl $(ECO_SCRIPTS) FORCE
	$(stamp)

$(FLOW_DIR)/5_2_detail_route.odb: $(FLOW_DIR)/5_2_detail_route.inputs
	$(ROUTE_ENV) $(HEAVY) $(OPENROAD) eco/route.tcl 2>&1 | tee $(LOG_DIR)/5_2_detail_route.log

$(FLOW_DIR)/5_3_eco.inputs: private STAMP_TEXT = $(ROUTE_PASSES) eco $(ECO)
$(FLOW_DIR)/5_3_eco.inputs: $(FLOW_DIR)/5_2_detail_route.odb eco/repair.tcl $(ECO_SCRIPTS) FORCE
	$(stamp)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.inputs
ifeq ($(ECO),0)
	cp $(FLOW_DIR)/5_2_detail_route.odb $@
else
	$(ROUTE_ENV) $(HEAVY) $(OPENROAD) eco/repair.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log
endif
endif

# The timing ECO on the repaired database. TIMING_ECO=swap swaps
# thresholds on the round's own extraction for setup and slew, and keeps
# every wire. On run 036's round database it swapped 31 cells and took the
# slew misses from 32 to 24, setup -39.2 ps as before, by the flow's
# extraction; it has not been through sign-off, so it is not the default. TIMING_ECO=1 repairs slew and hold again and
# routes what it changes: on run 029 it met hold (-2.1 to +3.4 ps) but took
# setup from -47.9 to -61.1 ps in 70 minutes and left the slew misses (run
# 031); run 025's, which repaired setup and routed every net again, lost the
# worst path (-73.4 to -100.9 ps). TIMING_ECO=0 takes the round's database
# to fill as it is, as the ECO revision does.
TIMING_ECO ?= 0

$(FLOW_DIR)/5_4_timing.inputs: private STAMP_TEXT = $(ROUTE_PASSES) timing $(TIMING_ECO)
$(FLOW_DIR)/5_4_timing.inputs: $(FLOW_DIR)/5_3_eco.odb flow/timing_eco.tcl flow/threshold_swap.tcl flow/slew.tcl flow/routing.tcl $(SETTINGS) $(if $(filter eco,$(VARIANT)),$(ECO_SCRIPTS)) FORCE
	$(stamp)

$(FLOW_DIR)/5_4_timing.odb: $(FLOW_DIR)/5_4_timing.inputs
ifeq ($(TIMING_ECO),0)
	cp $(FLOW_DIR)/5_3_eco.odb $@
else ifeq ($(TIMING_ECO),swap)
	$(STAGE_ENV) $(OPENROAD) flow/threshold_swap.tcl 2>&1 | tee $(LOG_DIR)/5_4_timing.log
else
	$(ROUTE_ENV) VRX_VARIANT=$(VARIANT) $(HEAVY) $(OPENROAD) flow/timing_eco.tcl 2>&1 | tee $(LOG_DIR)/5_4_timing.log
endif

$(FLOW_DIR)/6_final.inputs: $(FLOW_DIR)/5_4_timing.odb flow/final.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs
	$(STAGE_ENV) $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/gds.py
	$(STAGE_ENV) $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOG_DIR)/6_final_gds.log

# The ECO revision: the DMA read pins moved to the upper east edge by a
# script on the base's final database, into build/flow/eco
eco:
	$(MAKE) --no-print-directory VARIANT=eco final

# The ECO's own checks must stop each fault planted in its first stage's
# database.
check-eco-faults: build/flow/eco/5_1_global_route.odb
	VRX_BUILD=build/flow/eco VRX_ECO_STAGE=5_1_global_route.odb $(OPENROAD) tests/cases/eco_frozen_faults.tcl 2>&1 | tee build/flow/eco/logs/check_eco_faults.log

# The pin tables of the integration notes: the ECO's from its generator, the
# base's read off the base's final database
pin-tables: $(BASE_DIR)/6_final.odb
	python3 eco/pin_order.py doc/pins_eco.inc
	VRX_PIN_DB=$(BASE_DIR)/6_final.odb VRX_PIN_TABLE=doc/pins_base.inc VRX_PIN_CAPTION="Base revision" $(OPENROAD) eco/pin_table.tcl

# A small picture of the placed block for the run records
image: $(FLOW_DIR)/3_2_detail_place.png

$(FLOW_DIR)/3_2_detail_place.png: $(FLOW_DIR)/3_2_detail_place.odb flow/layout_image.py
	python3 flow/layout_image.py $(FLOW_DIR)/3_2_detail_place.def $@ > $(LOG_DIR)/image.log 2>&1

# The check holds the placed design to its targets, and must fail on each
# of the bad cases.
CHECK_CASES := $(wildcard tests/cases/check_floorplan_*.tcl)

check-floorplan: $(FLOW_DIR)/3_2_detail_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log
	@for case in $(CHECK_CASES); do \
		if $(STAGE_ENV) VRX_CHECK_CASE=$$case $(OPENROAD) flow/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_$$(basename $$case .tcl).log 2>&1; then \
			echo "check_floorplan passed the bad case $$case"; exit 1; \
		fi; \
		echo "check_floorplan fails on $$case, as it must: $$(grep -m1 '^FAIL' $(LOG_DIR)/check_floorplan_$$(basename $$case .tcl).log)"; \
	done

# Hand-off views of one revision: GDS, abstract, Liberty at each corner,
# netlist, SPEF at each corner and the SDC of each mode. The SPEF is the
# sign-off run's extraction, so make signoff comes first. Liberty is written
# one corner a session, since with several corners loaded the fast model gets
# the slow clock-to-output.
VIEW_DIR := build/views/$(VARIANT)
VIEW_CORNERS := SS TT FF
VIEW_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
VIEW_SDCS := constraints/func.sdc $(if $(filter eco,$(VARIANT)),eco/func.sdc)
VIEW_ENV = $(STAGE_ENV) VRX_VIEW_DIR=$(VIEW_DIR) VRX_VIEW_SPEF=$(call VIEW_SPEF,$(1)) VRX_VIEW_CORNER=$(1) VRX_VIEW_SDCS="$(VIEW_SDCS)"

.PHONY: views views-revision
ifeq ($(origin VARIANT),command line)
views: views-revision
else
views:
	$(MAKE) --no-print-directory VARIANT=base views-revision
	$(MAKE) --no-print-directory VARIANT=eco views-revision
endif

views-revision: $(FLOW_DIR)/6_final.gds
	@for corner in $(VIEW_CORNERS); do \
		if [ ! -f $(SIGNOFF_OUT)/parasitics/$$corner.spef ]; then \
			echo "views: no $(SIGNOFF_OUT)/parasitics/$$corner.spef; run make signoff VARIANT=$(VARIANT) first"; exit 1; \
		fi; \
	done
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	$(foreach corner,$(VIEW_CORNERS),$(call VIEW_ENV,$(corner)) VRX_VIEW_MODE=func $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/views_$(corner).log 2>&1 &) wait
	$(call VIEW_ENV,SS) VRX_VIEW_MODE=shift $(OPENROAD) flow/views.tcl > $(VIEW_DIR)/views_shift.log 2>&1
	cp $(FLOW_DIR)/6_final.gds $(VIEW_DIR)/vrx.gds
	cp $(FLOW_DIR)/6_final.v $(VIEW_DIR)/vrx.v
	$(foreach corner,$(VIEW_CORNERS),cp $(call VIEW_SPEF,$(corner)) $(VIEW_DIR)/vrx_$(corner).spef;)
	@missing=0; for file in vrx.gds vrx.lef vrx.v vrx_func.sdc vrx_shift.sdc $(foreach corner,$(VIEW_CORNERS),vrx_$(corner).lib vrx_$(corner).spef); do \
		if [ ! -s $(VIEW_DIR)/$$file ]; then echo "views: $(VIEW_DIR)/$$file missing"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ] && echo "views: $(VIEW_DIR) holds every hand-off view"

# Sign-off runs
bench:
	signoff run signoff/vrx.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

early: $(FLOW_DIR)/3_2_detail_place.odb
	signoff run signoff/vrx.toml --early $(FLOW_DIR)/3_2_detail_place.odb --out build/signoff/early

model:
	model/run.sh

ci:
	bash .ci/run

# The whole sign-off: the flow to GDS (each stage redone when its inputs'
# content changed, so a clean checkout builds all of it), the signoff
# command, then the project's own checks on the final results. Each step runs
# whatever the others gave, and the table at the end judges them all. An OPEN
# verdict (every miss listed in signoff/pending) is printed but fails nothing.
SIGNOFF_OUT := build/signoff/$(VARIANT)
SIGNOFF_CHECK_DIR := build/checks/signoff-$(VARIANT)
SIGNOFF_NETLIST := $(FLOW_DIR)/6_final.v
# The ECO adds no flop and keeps the logic, so its chains are the base's.
SIGNOFF_CHAINS := $(BASE_DIR)/3_1_scan_chains.json
SIGNOFF_ODB := $(FLOW_DIR)/6_final.odb
SIGNOFF_SPEF := SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_TYPICAL=$(SIGNOFF_OUT)/parasitics/TT.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef
SIGNOFF_CHECKS := scan_shift xprop clock_tree scan_enable slvt_share outline selftest
# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed after
# a change that moves them.
SIGNOFF_RECORD := $(if $(RECORD),--record)

# run_check NAME,COMMAND: the output in NAME.log, the exit status in NAME.status
run_check = $(2) 2>&1 | tee $(SIGNOFF_CHECK_DIR)/$(1).log; echo $$? > $(SIGNOFF_CHECK_DIR)/$(1).status

# Without VARIANT on the command line, make signoff builds and judges both
# revisions: the base to GDS first, since the ECO starts from its final
# database, then the base's sign-off beside the ECO's flow and sign-off.
.PHONY: signoff signoff-revision
ifeq ($(origin VARIANT),command line)
signoff: signoff-revision
else
signoff:
	-$(MAKE) --no-print-directory VARIANT=base final
	mkdir -p build/checks
	@echo "signoff: both revisions, logs in build/checks/signoff-base.log and signoff-eco.log"
	@$(MAKE) --no-print-directory VARIANT=base SIGNOFF_FLOW=0 signoff-revision > build/checks/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory VARIANT=eco signoff-revision > build/checks/signoff-eco.log 2>&1 & eco=$$!; \
	wait $$base; base_status=$$?; wait $$eco; eco_status=$$?; \
	for variant in base eco; do \
		echo "vrx-$$variant"; \
		cat build/checks/signoff-$$variant/summary.txt 2>/dev/null || echo "no table, see build/checks/signoff-$$variant.log"; \
	done; \
	[ $$base_status -eq 0 ] && [ $$eco_status -eq 0 ]
endif

# One revision. SIGNOFF_FLOW=0 leaves out the flow, which the caller built.
SIGNOFF_FLOW ?= 1
signoff-revision:
	rm -rf $(SIGNOFF_CHECK_DIR)
	mkdir -p $(SIGNOFF_CHECK_DIR)
ifneq ($(SIGNOFF_FLOW),0)
	-$(MAKE) --no-print-directory final
endif
	$(call run_check,signoff,$(HEAVY) signoff run signoff/vrx.toml -D variant=$(VARIANT) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_RECORD))
	$(call run_check,scan_shift,checks/scan_shift --chains $(SIGNOFF_CHAINS) $(SIGNOFF_NETLIST))
	$(call run_check,xprop,checks/xprop $(SIGNOFF_NETLIST))
	$(call run_check,clock_tree,ODB=$(SIGNOFF_ODB) $(SIGNOFF_SPEF) OUT=$(SIGNOFF_CHECK_DIR)/clock_tree $(OPENROAD) checks/clock_tree.tcl)
	$(call run_check,scan_enable,ODB=$(SIGNOFF_ODB) $(SIGNOFF_SPEF) OUT=$(SIGNOFF_CHECK_DIR)/scan_enable $(OPENROAD) checks/scan_enable.tcl)
	$(call run_check,slvt_share,ODB=$(SIGNOFF_ODB) $(OPENROAD) checks/slvt_share.tcl)
	$(call run_check,outline,ODB=$(SIGNOFF_ODB) $(OPENROAD) checks/outline.tcl)
	$(call run_check,selftest,checks/selftest.sh)
	@failed=0; \
	row() { printf '%-11s %-6s %s\n' "$$@" | tee -a $(SIGNOFF_CHECK_DIR)/summary.txt; }; \
	row step result verdict; \
	if [ -f $(FLOW_DIR)/6_final.gds ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	row flow $$result "$(FLOW_DIR)/6_final.gds $$([ $$result = PASS ] && echo built || echo 'not built')"; \
	verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_CHECK_DIR)/signoff.log | tail -1); \
	case "$$verdict" in \
		"SIGNOFF PASS"*) result=PASS ;; \
		"SIGNOFF OPEN"*) result=OPEN ;; \
		*) result=FAIL; failed=$$((failed + 1)) ;; \
	esac; \
	row signoff $$result "$${verdict:-no verdict line, see $(SIGNOFF_CHECK_DIR)/signoff.log}"; \
	for name in $(SIGNOFF_CHECKS); do \
		line=$$(grep -E "^$$name: (PASS|FAIL) " $(SIGNOFF_CHECK_DIR)/$$name.log | tail -1); \
		if [ "$$(cat $(SIGNOFF_CHECK_DIR)/$$name.status)" = 0 ] && [[ $$line == "$$name: PASS "* ]]; then \
			result=PASS; \
		else \
			result=FAIL; \
			failed=$$((failed + 1)); \
		fi; \
		row $$name $$result "$${line:-no verdict line, see $(SIGNOFF_CHECK_DIR)/$$name.log}"; \
	done; \
	echo "signoff: $$failed of $(words flow signoff $(SIGNOFF_CHECKS)) steps failed; table in $(SIGNOFF_CHECK_DIR)/summary.txt"; \
	[ $$failed -eq 0 ]
