# vrx: synthesis, floorplan and placement, and the sign-off runs that CI makes

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# build/ may be a link to a cache folder that a new machine has yet to make.
$(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; fi)

VARIANT ?= base
THREADS ?= 8
FLOW_DIR := build/flow/$(VARIANT)
LOG_DIR := $(FLOW_DIR)/logs
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAGE_ENV := VRX_BUILD=$(FLOW_DIR)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl constraints/func.sdc

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, and the instantiated clock gates are kept anyway.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_DIR := $(FLOW_DIR)/orfs
ORFS_RESULT := $(ORFS_DIR)/results/asap7/vrx/$(VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_DIR) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place image bench early check-floorplan model ci FORCE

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

# Synthesis, which reads the list of RTL files but nothing else of design.json
$(FLOW_DIR)/1_synth.inputs: STAMP_TEXT = $(RTL)
$(FLOW_DIR)/1_synth.inputs: flow/config.mk constraints/func.sdc $(RTL) FORCE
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
$(FLOW_DIR)/3_1_global_place.inputs: $(FLOW_DIR)/2_3_scan.odb flow/global_place.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/3_1_global_place.inputs
	$(STAGE_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global_place.log

$(FLOW_DIR)/3_2_detail_place.inputs: $(FLOW_DIR)/3_1_global_place.odb flow/detail_place.tcl $(SETTINGS) FORCE
	$(stamp)

$(FLOW_DIR)/3_2_detail_place.odb: $(FLOW_DIR)/3_2_detail_place.inputs
	$(STAGE_ENV) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG_DIR)/3_2_detail_place.log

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

# Sign-off runs
bench:
	signoff run signoff/vrx.toml --only lock,design,bench,mutants --out build/signoff/bench

early: $(FLOW_DIR)/3_2_detail_place.odb
	signoff run signoff/vrx.toml --early $(FLOW_DIR)/3_2_detail_place.odb --out build/signoff/early

model:
	model/run.sh

ci:
	bash .ci/run
