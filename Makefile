# PITON-DPRX implementation flow

DESIGN := dprx
BUILD ?= build/$(DESIGN)
LOGS := $(BUILD)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# Threshold flavours, the first one for the taps (reports give the SLVT share)
VT_FLAVOURS ?= R L SL

# Cells kept out: poor pin access (x1p, xp), flops without a scan twin
# (DFFHQx4, falling edge), latches, and the kit cells that only the
# wrappers place (clock gates, reset synchronizer flops). Synthesis also
# leaves out the scan flops, which replace its flops after the floorplan.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASRHQN*
SYNTH_DONT_USE_CELLS ?= $(DONT_USE_CELLS) SDF*

RTL_FILES := $(sort $(wildcard rtl/*.v))
MODE ?= r1
SDC_FILE ?= constraints/$(MODE).sdc
SDC_INPUTS = $(sort $(wildcard $(dir $(SDC_FILE))*.sdc $(dir $(SDC_FILE))*.tcl))
SIGNOFF_SDC_DIR ?= /opt/signoff

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export DESIGN_TOP := $(DESIGN)
export BUILD_DIR := $(abspath $(BUILD))
export PLATFORM_DIR VT_FLAVOURS DONT_USE_CELLS SYNTH_DONT_USE_CELLS THREADS SIGNOFF_SDC_DIR
export RTL_FILES := $(abspath $(RTL_FILES))
export SDC_FILE := $(abspath $(SDC_FILE))

SETTINGS := flow/settings.tcl tools/tools.mk tools/flow_hooks.tcl

.PHONY: all synth floorplan power scan place repair detail ci-flow check-floorplan reports units picture clean FORCE
all: detail reports picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
power: $(BUILD)/2_2_power.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_1_global_place.odb
repair: $(BUILD)/3_2_repair.odb
detail: $(BUILD)/3_3_detail_place.odb

# Rewrite a stage's stamp only when the content of its inputs or settings
# changes, so that a stage is redone for content and not for file dates.
define stamp
	@mkdir -p $(LOGS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one stage, keeping its log and showing its end on failure
define run_stage
	@echo "$(notdir $(basename $@)): running, log in $(LOGS)/$(notdir $(basename $@)).log"
	@start=$$(date +%s); \
	$(1) > $(LOGS)/$(notdir $(basename $@)).log 2>&1 || { tail -n 40 $(LOGS)/$(notdir $(basename $@)).log; echo "$(notdir $(basename $@)): FAILED"; exit 1; }; \
	echo "$(notdir $(basename $@)): done in $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_INPUTS) $(SYNTH_SCRIPT) tools/tools.mk,$(VT_FLAVOURS) $(SYNTH_DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call run_stage,$(SYNTH_RUN))

$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(call run_stage,$(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/2_2_power.stamp: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_1_floorplan.def flow/power_grid.tcl $(SETTINGS),$(VT_FLAVOURS))
$(BUILD)/2_2_power.odb: $(BUILD)/2_2_power.stamp
	$(call run_stage,$(PNR_RUN) flow/power_grid.tcl)

$(BUILD)/2_3_scan.stamp: $(BUILD)/2_2_power.odb FORCE
	$(call stamp,$(BUILD)/2_2_power.def flow/scan_swap.tcl $(SETTINGS),$(VT_FLAVOURS))
$(BUILD)/2_3_scan.odb: $(BUILD)/2_3_scan.stamp
	$(call run_stage,$(PNR_RUN) flow/scan_swap.tcl)

$(BUILD)/3_1_global_place.stamp: $(BUILD)/2_3_scan.odb FORCE
	$(call stamp,$(BUILD)/2_3_scan.def flow/global_place.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.stamp
	$(call run_stage,$(PNR_RUN) flow/global_place.tcl)

$(BUILD)/3_2_repair.stamp: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$(BUILD)/3_1_global_place.def flow/repair.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/3_2_repair.odb: $(BUILD)/3_2_repair.stamp
	$(call run_stage,$(PNR_RUN) flow/repair.tcl)

$(BUILD)/3_3_detail_place.stamp: $(BUILD)/3_2_repair.odb FORCE
	$(call stamp,$(BUILD)/3_2_repair.def flow/detail_place.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/3_3_detail_place.odb: $(BUILD)/3_3_detail_place.stamp
	$(call run_stage,$(PNR_RUN) flow/detail_place.tcl)

# Every stage writes its DEF beside its database
$(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# Hold a DEF to the floorplan targets
CHECK_DEF ?= $(BUILD)/3_1_global_place.def
check-floorplan: $(CHECK_DEF)
	@echo "check_floorplan: $(CHECK_DEF)"
	@CHECK_DEF=$(abspath $(CHECK_DEF)) $(VIEWER_RUN) scripts/check_floorplan.tcl 2>&1 \
		| tee $(LOGS)/check_$(notdir $(basename $(CHECK_DEF))).log | grep -E '^(PASS|FAIL|INFO |Checking|check_floorplan|Error)'

ci-flow: place
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/2_1_floorplan.def
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/3_1_global_place.def

# Timing per clock in both rates, cells by unit and flavour
reports: $(BUILD)/3_3_detail_place.odb
	@for mode in r1 r2; do \
		echo "report: $$mode"; \
		SDC_FILE=$(dir $(SDC_FILE))$$mode.sdc REPORT_MODE=$$mode $(PNR_RUN) flow/report.tcl \
			> $(LOGS)/report_$$mode.log 2>&1 || { tail -n 40 $(LOGS)/report_$$mode.log; exit 1; }; \
	done
	@cat $(BUILD)/reports/summary_r1.txt $(BUILD)/reports/summary_r2.txt

# Cells, area and flops by unit, from a synthesis that keeps the units apart
UNIT_MODULES ?= dprx_link dprx_unpack dprx_linebuf dprx_output dprx_regs dprx_time_sync
units: $(BUILD)/1_synth.v
	@mkdir -p $(BUILD)/units
	@echo "units: synthesizing with $(UNIT_MODULES) kept apart"
	@BUILD_DIR=$(abspath $(BUILD))/units UNIT_MODULES="$(UNIT_MODULES)" $(SYNTH_RUN) > $(LOGS)/units.log 2>&1 \
		|| { tail -n 20 $(LOGS)/units.log; exit 1; }
	@awk '/^=== / {unit = $$2} / cells$$/ && unit != "" {cells[unit] = $$1; area[unit] = $$2; order[++n] = unit} \
		/(DFF|SDF)[A-Za-z0-9]*_ASAP7/ {flops[unit] += $$1} \
		END {printf "%-18s %8s %10s %8s\n", "module", "cells", "area_um2", "flops"; \
		for (i = 1; i <= n; i++) {u = order[i]; printf "%-18s %8d %10.1f %8d\n", u, cells[u], area[u], flops[u]}}' \
		$(BUILD)/units/reports/units.rpt | tee $(BUILD)/reports/units.txt

PICTURE_DEF ?= $(BUILD)/3_3_detail_place.def
picture: $(BUILD)/layout.png
$(BUILD)/layout.png: $(PICTURE_DEF) scripts/layout_picture.tcl
	@echo "picture: $(PICTURE_DEF)"
	@PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=800 \
		$(VIEWER_GUI) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }
	@test -s $@ && echo "picture: wrote $@"

clean:
	rm -rf $(BUILD)

FORCE:
