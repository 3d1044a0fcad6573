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

# The kit's macros have no layout, so they stay empty cells in the GDS
GDS_EMPTY_CELLS ?= fakeram_256x128 fakeregfile_64x64

RTL_FILES := $(sort $(wildcard rtl/*.v))

# Release of this checkout, as REVISION must read it. The testbenches take
# the expected value from this setting at run time, never from the RTL.
RELEASE_REVISION := 00000106
RELEASE_PLUSARGS ?= +revision=$(RELEASE_REVISION)

# The final layout that the views and the own checks read: the flow's last
# stage, or a metal-only change written under its own stage name
FINAL_STAGE ?= 6_final
FINAL = $(BUILD)/$(FINAL_STAGE)
export FINAL_STAGE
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

.PHONY: all synth floorplan power scan place stitch spares repair detail cts scan-order global-route route fill routed-eco hold-trim eco final gds
.PHONY: ci-flow check-floorplan check-scan reports units picture clean FORCE
all: gds reports picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
power: $(BUILD)/2_2_power.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_1_global_place.odb
stitch: $(BUILD)/3_2_scan_stitch.odb
spares: $(BUILD)/3_3_spare_cells.odb
repair: $(BUILD)/3_4_repair.odb
detail: $(BUILD)/3_5_detail_place.odb
cts: $(BUILD)/4_1_cts.odb
scan-order: $(BUILD)/4_2_scan_order.odb
global-route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_detail_route.odb
fill: $(BUILD)/6_1_fill.odb
routed-eco: $(BUILD)/6_2_routed_eco.odb
hold-trim: $(BUILD)/6_3_hold_trim.odb
eco final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Rewrite a stage's stamp only when the content of its inputs or settings
# changes, so that a stage is redone for content and not for file dates.
# Paths are kept relative to the checkout, so a copy of it keeps its stamps.
define stamp
	@mkdir -p $(LOGS)
	@{ sha256sum $(1); echo "$(2)"; } | sed 's|$(CURDIR)/||g' > $@.new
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

# The floorplan copies the pins of release 1.1's final layout, rebuilt from
# its commit; another copy of that DEF may stand in (PIN_DEF), but only with
# the same content.
PIN_DEF ?= $(RELEASE_1_1)/6_final.def
$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(if $(filter $(RELEASE_1_1)/6_final.def,$(PIN_DEF)),$(MAKE) --no-print-directory release-1.1)
	@sha=$$(sha256sum < $(PIN_DEF) | cut -c 1-64); if [ "$$sha" != "$(RELEASE_1_1_DEF_SHA256)" ]; then \
		echo "2_1_floorplan: $(PIN_DEF) has SHA-256 $$sha, not that of release 1.1's final DEF"; exit 1; fi
	$(call stamp,$< $(PIN_DEF) flow/floorplan.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	$(call run_stage,PIN_DEF=$(abspath $(PIN_DEF)) $(PNR_RUN) flow/floorplan.tcl)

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

$(BUILD)/3_2_scan_stitch.stamp: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$(BUILD)/3_1_global_place.def flow/scan_stitch.tcl $(SETTINGS),$(VT_FLAVOURS))
$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_2_scan_stitch.stamp
	$(call run_stage,$(PNR_RUN) flow/scan_stitch.tcl)

$(BUILD)/3_3_spare_cells.stamp: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/3_2_scan_stitch.def flow/spare_cells.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/3_3_spare_cells.odb: $(BUILD)/3_3_spare_cells.stamp
	$(call run_stage,$(PNR_RUN) flow/spare_cells.tcl)

$(BUILD)/3_4_repair.stamp: $(BUILD)/3_3_spare_cells.odb FORCE
	$(call stamp,$(BUILD)/3_3_spare_cells.def flow/repair.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/3_4_repair.odb: $(BUILD)/3_4_repair.stamp
	$(call run_stage,$(PNR_RUN) flow/repair.tcl)

$(BUILD)/3_5_detail_place.stamp: $(BUILD)/3_4_repair.odb FORCE
	$(call stamp,$(BUILD)/3_4_repair.def flow/detail_place.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/3_5_detail_place.odb: $(BUILD)/3_5_detail_place.stamp
	$(call run_stage,$(PNR_RUN) flow/detail_place.tcl)

$(BUILD)/4_1_cts.stamp: $(BUILD)/3_5_detail_place.odb FORCE
	$(call stamp,$(BUILD)/3_5_detail_place.def flow/cts.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.stamp
	$(call run_stage,$(PNR_RUN) flow/cts.tcl)

$(BUILD)/4_2_scan_order.stamp: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp,$(BUILD)/4_1_cts.def flow/scan_order.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/4_2_scan_order.odb: $(BUILD)/4_2_scan_order.stamp
	$(call run_stage,$(PNR_RUN) flow/scan_order.tcl)

$(BUILD)/5_1_global_route.stamp: $(BUILD)/4_2_scan_order.odb FORCE
	$(call stamp,$(BUILD)/4_2_scan_order.def flow/global_route.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/5_1_global_route.odb: $(BUILD)/5_1_global_route.stamp
	$(call run_stage,$(PNR_RUN) flow/global_route.tcl)

$(BUILD)/5_2_detail_route.stamp: $(BUILD)/5_1_global_route.odb FORCE
	$(call stamp,$(BUILD)/5_1_global_route.def flow/detail_route.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/5_2_detail_route.odb: $(BUILD)/5_2_detail_route.stamp
	$(call run_stage,$(PNR_RUN) flow/detail_route.tcl)

$(BUILD)/6_1_fill.stamp: $(BUILD)/5_2_detail_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_detail_route.def flow/fill.tcl $(SETTINGS),$(VT_FLAVOURS))
$(BUILD)/6_1_fill.odb: $(BUILD)/6_1_fill.stamp
	$(call run_stage,$(PNR_RUN) flow/fill.tcl)

# A released layout, rebuilt from its own commit in a folder of its own.
# Its flow runs at 8 threads, at which it repeats exactly, in a clean
# environment, so that nothing of this checkout's settings reaches it, and
# its final DEF must equal the one that its sign-off recorded. Release 1.0
# is the start of release 1.1's functional ECO, release 1.1's final layout
# gives release 1.2 and this layout their pins, and release 1.2's final
# layout is the start that the sign-off holds this layout's pins to.
RELEASE_ENV := env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" PDK_ROOT="$(PDK_ROOT)"
# Give a recipe release_rebuild NAME COMMIT DEF_SHA256 [MAKE_ARGUMENTS]
define release_rebuild
	@mkdir -p $(dir $(BUILD))$(1)
	@if [ "$$(cat $(dir $(BUILD))$(1)/.commit 2>/dev/null)" != "$(2)" ]; then \
		echo "$(1): writing the files of commit $(2) to $(dir $(BUILD))$(1)"; \
		find $(dir $(BUILD))$(1) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
		git archive $(2) | tar -x -C $(dir $(BUILD))$(1) \
			&& echo $(2) > $(dir $(BUILD))$(1)/.commit \
			|| { echo "$(1): cannot read commit $(2)"; exit 1; }; \
	fi
	@echo "$(1): building the layout of commit $(2) at 8 threads"
	@$(RELEASE_ENV) make -C $(dir $(BUILD))$(1) --no-print-directory gds THREADS=8 $(4) | sed 's/^/$(1): /'
	@sha=$$(sha256sum < $(dir $(BUILD))$(1)/build/dprx/6_final.def | cut -c 1-64); \
	if [ "$$sha" != "$(3)" ]; then \
		echo "$(1): FAIL the final DEF has SHA-256 $$sha, the release recorded $(3)"; exit 1; \
	fi; \
	echo "$(1): PASS the final DEF equals the recorded one, SHA-256 $$sha"
endef

RELEASE_BASE_COMMIT := 5fd489b5b40a886c51807285076fe8428805b1dc
RELEASE_BASE_DEF_SHA256 := 9bb7a6b0ae67eb3173e2bca98b0034c8341dd0fe960e476050a5f51e98c383bc
RELEASE_1_1_COMMIT := 7d36411a0f74447f428d67b6fcadef9a65d11867
RELEASE_1_1_DEF_SHA256 := b2c54e59bfda1ab36771ccbb5d4001831e35bb32f62cb7e0a73e1098301c86a5
RELEASE_1_1 := $(dir $(BUILD))release-1.1/build/dprx
RELEASE_1_2_COMMIT := 56023b905678450fd2747be2571921290162dff0
RELEASE_1_2_DEF_SHA256 := ea8ac568d10fcc55a5abb1dbebd53ee804dd3abd92d3bb71d38babba390ca0a4
RELEASE_1_2 := $(dir $(BUILD))release-1.2/build/dprx
.PHONY: release-1.0 release-1.1 release-1.2
release-1.0:
	$(call release_rebuild,release-1.0,$(RELEASE_BASE_COMMIT),$(RELEASE_BASE_DEF_SHA256))
# Release 1.1 rebuilds release 1.0 from git in its own build folder. Its
# folder holds no clone, so release 1.0's files are written there first.
release-1.1:
	@mkdir -p $(dir $(BUILD))release-1.1/build/release-1.0
	@if [ "$$(cat $(dir $(BUILD))release-1.1/build/release-1.0/.commit 2>/dev/null)" != "$(RELEASE_BASE_COMMIT)" ]; then \
		git archive $(RELEASE_BASE_COMMIT) | tar -x -C $(dir $(BUILD))release-1.1/build/release-1.0 \
			&& echo $(RELEASE_BASE_COMMIT) > $(dir $(BUILD))release-1.1/build/release-1.0/.commit \
			|| { echo "release-1.1: cannot read commit $(RELEASE_BASE_COMMIT)"; exit 1; }; \
	fi
	$(call release_rebuild,release-1.1,$(RELEASE_1_1_COMMIT),$(RELEASE_1_1_DEF_SHA256))

# Release 1.2 takes its pins from release 1.1's final DEF, which is given
# from this checkout's rebuild, so that release 1.1 is not built twice.
release-1.2: release-1.1
	$(call release_rebuild,release-1.2,$(RELEASE_1_2_COMMIT),$(RELEASE_1_2_DEF_SHA256),PIN_DEF=$(abspath $(RELEASE_1_1))/6_final.def)

# Release 1.4 is release 1.3's layout changed in metal alone. Its commit
# builds release 1.3's layout with the pins of this checkout's release 1.1
# rebuild, holds it to release 1.3's final DEF, applies the change and
# writes the changed layout's abstract, whose pins this layout must repeat.
RELEASE_1_4_COMMIT := c671b9d2f95cf64a8f068028896ab02a843a640e
RELEASE_1_3_DEF_SHA256 := a6294da5d08ac36a63778d2105cad29418b662107608e9d84655756d5bcaa765
RELEASE_1_4_DEF_SHA256 := f143683fb20cca82bf14025280965bcd88d3c81878ca56d015edfa4b9b0f31de
RELEASE_1_4_DIR := $(dir $(BUILD))release-1.4
RELEASE_1_4 := $(RELEASE_1_4_DIR)/build/dprx_revision
RELEASE_1_4_MAKE = $(RELEASE_ENV) make -C $(RELEASE_1_4_DIR) --no-print-directory THREADS=8
.PHONY: release-1.4
release-1.4: release-1.1
	@mkdir -p $(RELEASE_1_4_DIR)
	@if [ "$$(cat $(RELEASE_1_4_DIR)/.commit 2>/dev/null)" != "$(RELEASE_1_4_COMMIT)" ]; then \
		echo "release-1.4: writing the files of commit $(RELEASE_1_4_COMMIT) to $(RELEASE_1_4_DIR)"; \
		find $(RELEASE_1_4_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
		git archive $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4_DIR) \
			&& echo $(RELEASE_1_4_COMMIT) > $(RELEASE_1_4_DIR)/.commit \
			|| { echo "release-1.4: cannot read commit $(RELEASE_1_4_COMMIT)"; exit 1; }; \
	fi
	@echo "release-1.4: building release 1.3's layout at 8 threads"
	@$(RELEASE_1_4_MAKE) gds PIN_DEF=$(abspath $(RELEASE_1_1))/6_final.def | sed 's/^/release-1.4: /'
	@sha=$$(sha256sum < $(RELEASE_1_4_DIR)/build/dprx/6_final.def | cut -c 1-64); \
	if [ "$$sha" != "$(RELEASE_1_3_DEF_SHA256)" ]; then \
		echo "release-1.4: FAIL release 1.3's final DEF has SHA-256 $$sha, its release recorded $(RELEASE_1_3_DEF_SHA256)"; exit 1; \
	fi; \
	echo "release-1.4: release 1.3's final DEF equals the recorded one, SHA-256 $$sha"
	@echo "release-1.4: applying the metal-only change and writing its abstract"
	@$(RELEASE_1_4_MAKE) revision-eco | sed 's/^/release-1.4: /'
	@$(RELEASE_1_4_MAKE) abstract BUILD=build/dprx_revision FINAL_STAGE=7_revision | sed 's/^/release-1.4: /'
	@test -s $(RELEASE_1_4)/views/$(DESIGN).lef || { echo "release-1.4: FAIL no abstract $(RELEASE_1_4)/views/$(DESIGN).lef"; exit 1; }
	@sha=$$(sha256sum < $(RELEASE_1_4)/7_revision.def | cut -c 1-64); \
	if [ "$$sha" != "$(RELEASE_1_4_DEF_SHA256)" ]; then \
		echo "release-1.4: FAIL the final DEF has SHA-256 $$sha, the release recorded $(RELEASE_1_4_DEF_SHA256)"; exit 1; \
	fi; \
	echo "release-1.4: PASS the final DEF equals the recorded one, SHA-256 $$sha"

# Release 1.5 is the layout that this one replaces. Its commit builds it with
# the pins of this checkout's release 1.1 rebuild, holds it to its recorded
# final DEF and writes its abstract, whose pins this layout must repeat.
RELEASE_1_5_COMMIT := 795772e6cac5e78f81aa51d0e79c0a5d6d212386
RELEASE_1_5_DEF_SHA256 := 47b5095c290bd4ab5c1ef0937365e65f641b80c3d335967b9c1316859b06f57f
RELEASE_1_5 := $(dir $(BUILD))release-1.5/build/dprx
.PHONY: release-1.5
release-1.5: release-1.1
	$(call release_rebuild,release-1.5,$(RELEASE_1_5_COMMIT),$(RELEASE_1_5_DEF_SHA256),PIN_DEF=$(abspath $(RELEASE_1_1))/6_final.def)
	@$(RELEASE_ENV) make -C $(dir $(BUILD))release-1.5 --no-print-directory abstract THREADS=8 | sed 's/^/release-1.5: /'
	@test -s $(RELEASE_1_5)/views/$(DESIGN).lef || { echo "release-1.5: FAIL no abstract $(RELEASE_1_5)/views/$(DESIGN).lef"; exit 1; }

# Routed hold repair to the sign-off margin, removal of the hold buffers
# that no end needs, then threshold recovery and the final layout
$(BUILD)/6_2_routed_eco.stamp: $(BUILD)/6_1_fill.odb FORCE
	$(call stamp,$(BUILD)/6_1_fill.def flow/eco.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/6_2_routed_eco.odb: $(BUILD)/6_2_routed_eco.stamp
	$(call run_stage,$(PNR_RUN) flow/eco.tcl)

$(BUILD)/6_3_hold_trim.stamp: $(BUILD)/6_2_routed_eco.odb FORCE
	$(call stamp,$(BUILD)/6_2_routed_eco.def $(BUILD)/6_2_routed_eco.spef flow/hold_trim.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/6_3_hold_trim.odb: $(BUILD)/6_3_hold_trim.stamp
	$(call run_stage,$(PNR_RUN) flow/hold_trim.tcl)

$(BUILD)/6_final.stamp: $(BUILD)/6_3_hold_trim.odb FORCE
	$(call stamp,$(BUILD)/6_3_hold_trim.def $(BUILD)/6_3_hold_trim.spef flow/final.tcl $(SETTINGS) $(SDC_INPUTS),$(VT_FLAVOURS) $(DONT_USE_CELLS) $(SDC_FILE))
$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run_stage,$(PNR_RUN) flow/final.tcl)

# Stream the layout with the cells' own layouts, from the final DEF
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb scripts/stream_gds.py
	@echo "6_final.gds: streaming, log in $(LOGS)/6_final_gds.log"
	@$(STREAM_RUN) scripts/stream_gds.py -rd def_file=$(abspath $(BUILD))/6_final.def -rd gds_file=$(abspath $@) \
		-rd platform_dir=$(PLATFORM_DIR) -rd vt_flavours="$(VT_FLAVOURS)" -rd empty_cells="$(GDS_EMPTY_CELLS)" \
		> $(LOGS)/6_final_gds.log 2>&1 || { tail -n 40 $(LOGS)/6_final_gds.log; echo "6_final.gds: FAILED"; exit 1; }
	@test -s $@ && echo "6_final.gds: wrote $@"

# Every stage writes its DEF beside its database
$(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@

# Hold a DEF to the floorplan targets
CHECK_DEF ?= $(BUILD)/3_1_global_place.def
check-floorplan: $(CHECK_DEF)
	@echo "check_floorplan: $(CHECK_DEF)"
	@CHECK_DEF=$(abspath $(CHECK_DEF)) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 \
		| tee $(LOGS)/check_$(notdir $(basename $(CHECK_DEF))).log | grep -E '^(PASS|FAIL|INFO |Checking|check_floorplan|Error)'

# Trace the scan chains in a DEF and hold them to the chain report
SCAN_DEF ?= $(FINAL).def
check-scan: $(SCAN_DEF)
	@echo "check_scan: $(SCAN_DEF)"
	@mkdir -p $(LOGS)
	@CHECK_DEF=$(abspath $(SCAN_DEF)) CHAIN_REPORT=$(abspath $(BUILD))/reports/scan_chains.txt \
		SPARE_TABLE=$(abspath $(BUILD))/reports/spare_cells.tsv ECO_CHANGES=$(if $(ECO_CHANGES),$(abspath $(ECO_CHANGES))) \
		$(VIEWER_RUN) scripts/check_scan.tcl 2>&1 | tee $(LOGS)/check_scan.log | grep -E '^(PASS|FAIL|INFO |Checking|check_scan)'

ci-flow: spares
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/2_1_floorplan.def
	@$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/3_3_spare_cells.def
	@$(MAKE) --no-print-directory check-scan SCAN_DEF=$(BUILD)/3_3_spare_cells.def

# Timing per clock in both rates, cells by unit and flavour
REPORT_STAGE ?= 3_5_detail_place
reports: $(BUILD)/$(REPORT_STAGE).odb
	@for mode in r1 r2; do \
		echo "report: $$mode"; \
		SDC_FILE=$(dir $(SDC_FILE))$$mode.sdc REPORT_MODE=$$mode REPORT_STAGE=$(REPORT_STAGE) $(PNR_RUN) flow/report.tcl \
			> $(LOGS)/report_$$mode.log 2>&1 || { tail -n 40 $(LOGS)/report_$$mode.log; exit 1; }; \
	done
	@cat $(BUILD)/reports/summary_r1.txt $(BUILD)/reports/summary_r2.txt

# Hold buffers of the final layout by path class and mode
.PHONY: hold-census
hold-census:
	@test -s $(FINAL).def && test -s $(FINAL).spef \
		|| { echo "hold-census: cannot run without $(FINAL).def and $(FINAL).spef"; exit 1; }
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "hold-census: $(FINAL).def, log in $(LOGS)/hold_census.log"
	@CENSUS_DEF=$(abspath $(FINAL)).def CENSUS_SPEF=$(abspath $(FINAL)).spef \
		CENSUS_TABLE=$(abspath $(BUILD))/reports/hold_buffers.txt CENSUS_LIST=$(abspath $(BUILD))/reports/hold_buffers.csv \
		$(PNR_RUN) scripts/hold_buffers.tcl > $(LOGS)/hold_census.log 2>&1 || { tail -n 20 $(LOGS)/hold_census.log; exit 1; }
	@cat $(BUILD)/reports/hold_buffers.txt

# Power of the final layout by class, from the sign-off's power run on the
# workload, with the hold buffers by census class
SIGNOFF_NAME ?= $(DESIGN)
POWER_INSTANCES ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/power/instances.tsv
POWER_LABEL ?= $(DESIGN) final layout
.PHONY: power-split
power-split:
	@for input in $(POWER_INSTANCES) $(FINAL).v $(BUILD)/reports/hold_buffers.csv; do \
		test -s $$input || { echo "power-split: cannot run without $$input"; exit 1; }; \
	done
	@python3 scripts/power_split.py --instances $(POWER_INSTANCES) --netlist $(FINAL).v \
		--hold-list $(BUILD)/reports/hold_buffers.csv --out $(BUILD)/reports/power_split.tsv --label "$(POWER_LABEL)" \
		| tee $(BUILD)/reports/power_split.txt

# Job targets of release 1.2: hold buffers of the final layout, and the
# standard cells' power in the sign-off run
MAX_HOLD_BUFFERS := 2835
MAX_CELL_POWER_MW := 19.0
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/report.json
.PHONY: target-hold-buffers target-cell-power
target-hold-buffers:
	@$(MAKE) --no-print-directory hold-census
	@python3 scripts/job_targets.py --census $(BUILD)/reports/hold_buffers.csv --max-hold-buffers $(MAX_HOLD_BUFFERS)

target-cell-power:
	@$(MAKE) --no-print-directory power-split
	@python3 scripts/job_targets.py --report $(SIGNOFF_REPORT) --max-cell-power-mw $(MAX_CELL_POWER_MW)

# Spare cells of the final layout against their table, tie nets and chains
SPARE_TABLE ?= $(BUILD)/reports/spare_cells.tsv
.PHONY: check-spares target-spare-reach
check-spares:
	@for input in $(FINAL).def $(FINAL).v $(SPARE_TABLE) $(BUILD)/reports/scan_chains.txt; do \
		test -s $$input || { echo "check-spares: cannot run without $$input"; exit 1; }; \
	done
	@mkdir -p $(LOGS)
	@python3 scripts/check_spares.py integrity --table $(SPARE_TABLE) --def $(FINAL).def \
		--netlist $(FINAL).v --chains $(BUILD)/reports/scan_chains.txt | tee $(LOGS)/check_spares.log

# Spare cells of a layout changed in metal against release 1.3's table and
# the change table, with the reach of the spares left free as figures
ECO_CHANGES ?=
SPARE_SAMPLE_STEP := $(shell sed -n 's/^set spare_sample_step \([0-9.]*\)$$/\1/p' flow/settings.tcl)
SPARE_SAMPLE_ROWS := $(shell sed -n 's/^set spare_sample_rows \([0-9.]*\)$$/\1/p' flow/settings.tcl)
.PHONY: check-spares-eco
check-spares-eco:
	@for input in $(FINAL).def $(FINAL).v $(SPARE_TABLE) $(ECO_CHANGES) $(BUILD)/reports/scan_chains.txt; do \
		test -s $$input || { echo "check-spares-eco: cannot run without $$input"; exit 1; }; \
	done
	@mkdir -p $(LOGS)
	@python3 scripts/check_spares.py eco --table $(SPARE_TABLE) --changes $(ECO_CHANGES) --def $(FINAL).def \
		--netlist $(FINAL).v --chains $(BUILD)/reports/scan_chains.txt \
		--lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--sample-step $(SPARE_SAMPLE_STEP) --sample-rows $(SPARE_SAMPLE_ROWS) | tee $(LOGS)/check_spares_eco.log

# The sign-off's frozen figures of a metal-only change: no cell added,
# removed, resized or moved, and no more nets rerouted than the change routes
.PHONY: target-frozen
target-frozen:
	@for input in $(SIGNOFF_REPORT) $(BUILD)/reports/$(FINAL_STAGE)_routes.tsv; do \
		test -s $$input || { echo "target-frozen: cannot run without $$input"; exit 1; }; \
	done
	@python3 scripts/frozen_figures.py --report $(SIGNOFF_REPORT) --routes $(BUILD)/reports/$(FINAL_STAGE)_routes.tsv

# Job target of release 1.3: the reach and share of the spares, with the
# bounds of the flow settings
MAX_SPARE_DISTANCE := $(shell sed -n 's/^set spare_reach \([0-9.]*\)$$/\1/p' flow/settings.tcl)
MAX_SPARE_SHARE := $(shell sed -n 's/^set spare_max_share \([0-9.]*\)$$/\1/p' flow/settings.tcl)
target-spare-reach:
	@for input in $(FINAL).def $(SPARE_TABLE); do \
		test -s $$input || { echo "target-spare-reach: cannot run without $$input"; exit 1; }; \
	done
	@python3 scripts/check_spares.py reach --table $(SPARE_TABLE) --def $(FINAL).def \
		--lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--max-distance $(MAX_SPARE_DISTANCE) --max-share $(MAX_SPARE_SHARE)

# Tests of the project's report scripts on hand-written inputs. The
# metal-only stage's scripts have theirs in eco-script-tests, which neither
# make signoff nor CI runs.
.PHONY: script-tests eco-script-tests
script-tests:
	@failed=0; \
	for runner in tests/cases/power_split/run.sh tests/cases/job_targets/run.sh tests/cases/spare_cells/run.sh \
		tests/cases/scan_watch/run.sh tests/cases/release_setting/run.sh tests/cases/pulse_bound/run.sh; do \
		echo "script-tests: $$runner"; bash $$runner || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "script-tests: all passed"

eco-script-tests:
	@failed=0; \
	for runner in tests/cases/spare_eco/run.sh tests/cases/frozen_figures/run.sh; do \
		echo "eco-script-tests: $$runner"; bash $$runner || failed=1; \
	done; \
	[ $$failed -eq 0 ] && echo "eco-script-tests: all passed"

# Every sign-off bench run of design.json carries the release setting
.PHONY: check-release-setting
check-release-setting:
	@python3 scripts/check_release_setting.py --design design.json --revision "$(RELEASE_REVISION)"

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

# Layout pictures: cells coloured by unit, macros and pins, without wiring
PICTURE_DEF ?= $(BUILD)/3_5_detail_place.def
PICTURE_OPTIONS = -rd platform_dir=$(PLATFORM_DIR) -rd vt_flavours="$(VT_FLAVOURS)"
picture: $(BUILD)/layout.png
$(BUILD)/layout.png: $(PICTURE_DEF) scripts/layout_picture.py
	@mkdir -p $(LOGS)
	@echo "picture: $(PICTURE_DEF)"
	@$(STREAM_RUN) scripts/layout_picture.py -rd def_file=$(abspath $(PICTURE_DEF)) -rd png_file=$(abspath $@) -rd width=800 \
		$(PICTURE_OPTIONS) > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }
	@test -s $@ && echo "picture: wrote $@"

# The README's picture, from the final layout as it stands
.PHONY: doc-picture
doc-picture:
	@test -s $(FINAL).def || { echo "doc-picture: cannot run without $(FINAL).def"; exit 1; }
	@mkdir -p $(LOGS)
	@echo "picture: $(FINAL).def"
	@$(STREAM_RUN) scripts/layout_picture.py -rd def_file=$(abspath $(FINAL)).def -rd png_file=$(abspath doc/layout.png) -rd width=720 \
		$(PICTURE_OPTIONS) $(if $(ECO_CHANGES),-rd eco_changes=$(abspath $(ECO_CHANGES)) \
		-rd eco_wires=$(abspath $(BUILD))/reports/$(FINAL_STAGE)_segments.txt) > $(LOGS)/doc_picture.log 2>&1 || { tail -n 20 $(LOGS)/doc_picture.log; exit 1; }
	@test -s doc/layout.png && echo "picture: wrote doc/layout.png"

# Pin order, supply pins, M7 reservation and scan chains of the final layout,
# for the integration notes. LAYOUT_RUN names the run in the generated files.
LAYOUT_RUN ?=
PIN_DOC ?= doc/pin_order.rst
pin-table:
	@for input in $(FINAL).def $(BUILD)/reports/scan_chains.txt $(BUILD)/reports/m7_reservation.txt; do \
		test -s $$input || { echo "pin-table: cannot run without $$input"; exit 1; }; \
	done
	@python3 scripts/pin_table.py --def $(FINAL).def --chains $(BUILD)/reports/scan_chains.txt \
		--m7 $(BUILD)/reports/m7_reservation.txt --out $(PIN_DOC) --run "$(LAYOUT_RUN)"

# Clock insertion delay of the final layout, one session a corner. The last
# corner joins the corners into the table and the generated document.
CLOCK_CORNERS := SS TT FF
CLOCK_TABLE := $(BUILD)/reports/clock_insertion.txt
CLOCK_DOC ?= doc/clock_insertion.rst
clock-insertion:
	@for input in $(FINAL).def $(FINAL).spef; do \
		test -s $$input || { echo "clock-insertion: cannot run without $$input"; exit 1; }; \
	done
	@mkdir -p $(LOGS) $(dir $(CLOCK_TABLE))
	@rm -f $(foreach corner,$(CLOCK_CORNERS),$(basename $(CLOCK_TABLE))_$(corner).txt)
	@for corner in $(CLOCK_CORNERS); do \
		log=$(LOGS)/clock_insertion_$$corner.log; \
		echo "clock-insertion: $$corner, log in $$log"; \
		CHECK_DEF=$(abspath $(FINAL)).def CHECK_SPEF=$(abspath $(FINAL)).spef \
		CLOCK_CORNER=$$corner CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_TABLE=$(abspath $(CLOCK_TABLE)) \
		CLOCK_DOC=$(abspath $(CLOCK_DOC)) LAYOUT_RUN="$(LAYOUT_RUN)" \
			$(PNR_RUN) scripts/clock_insertion.tcl > $$log 2>&1; status=$$?; \
		grep '^clock_insertion: ' $$log; \
		[ $$status -eq 0 ] || { tail -n 20 $$log; echo "clock-insertion: $$corner FAILED"; exit 1; }; \
	done

.PHONY: pin-table clock-insertion

# Equivalence of a layout stage with the RTL
# The scan muxes are held in functional mode. scan_out is left out on both
# sides, because the RTL ties it to 0 and the stitched chains drive it.
EQUIV_STAGE ?= 3_1_global_place
EQUIV_CLOCKS := sys_hi sys_lo lclk_lc lclk_ro mac_clk scan_clk
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_DROP_PORTS := scan_out
EQUIV_TIME_LIMIT ?= 600
EQUIV_NETLIST ?=
equiv: $(BUILD)/$(EQUIV_STAGE).odb
	@EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
		EQUIV_DROP_PORTS="$(EQUIV_DROP_PORTS)" EQUIV_TIME_LIMIT=$(EQUIV_TIME_LIMIT) \
		EQUIV_NETLIST=$(if $(EQUIV_NETLIST),$(abspath $(EQUIV_NETLIST))) $(EQUIV_RUN)

# Simulation models and logs
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeregfile_64x64.v
SIM_LOGS := $(LOGS)/sim
SIM_MODELS := $(call SIM_LIBRARY,$(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS))

# Run one simulation, print its result and count it
# A run passes when the simulator exits with 0, its log matches the pass
# pattern, and no line reports a failure or an error. Every run gets the
# release setting, which the testbenches need to know what REVISION reads.
define run_sim
	log=$(SIM_LOGS)/$(1).log; begin=$$(date +%s%N); \
	if $(call SIM_RUN,$(2),$(3) $(4),$(5) $(RELEASE_PLUSARGS)) > $$log 2>&1 && grep -q -E '$(6)' $$log && ! grep -q -E '\b(FAIL|ERROR)\b' $$log; then \
		passed=$$((passed + 1)); result=PASS; \
	else \
		failed=$$((failed + 1)); result=FAIL; \
	fi; \
	line=$$(grep -E 'PASS|FAIL|FATAL|passed|failed' $$log | tail -n 1); \
	echo "$(1): $$result in $$(( ($$(date +%s%N) - begin) / 1000000 )) ms$${line:+, $$line}"; \
	if [ $$result = FAIL ]; then tail -n 8 $$log | sed 's/^/    /'; echo "    log in $$log"; fi
endef

# Print the closing count and fail on any failed run
define sim_total
	echo "$(1): $$((passed + failed)) runs in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# Unit testbenches, from the file list of a bench where it has one
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tests/unit/*_tb.sv))))
unit:
	@mkdir -p $(SIM_LOGS)
	@start=$$(date +%s); passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
		list=tests/unit/$${bench%_tb}.f; \
		if [ -f $$list ]; then \
			sources="$(SIM_FILE_LIST) $$list"; library="$(call SIM_LIBRARY,$(CELL_MODELS))"; \
		else \
			sources=tests/unit/$$bench.sv; library="$(SIM_MODELS)"; \
		fi; \
		$(call run_sim,$$bench,$$bench,$$sources,$$library,,.); \
	done; \
	$(call sim_total,unit)

# Top-level testbench, one run for each test
# The sign-off runs of design.json, which allows twelve, and the runs that
# only make bench, CI and make signoff run
SIGNOFF_BENCH_TESTS := workload r2 stall reset_link reset_core reset_mac ecc skew_ok skew_bad lock_loss regs stream
OWN_BENCH_TESTS := reset_hold short_line
BENCH_TESTS := $(SIGNOFF_BENCH_TESTS) $(OWN_BENCH_TESTS)
BENCH_SOURCES := tb/dprx_tb_harness.sv
PULSE_SOURCES := tb/dprx_pulse_watch.sv $(BENCH_SOURCES)
bench:
	@mkdir -p $(SIM_LOGS)
	@start=$$(date +%s); passed=0; failed=0; \
	for test in $(BENCH_TESTS); do \
		$(call run_sim,bench_$$test,dprx_tb,tb/dprx_tb.sv $(BENCH_SOURCES),$(SIM_MODELS),+test=$$test,^BENCH PASS$$); \
	done; \
	$(call sim_total,bench)

# Rate switch test, showing the netlist's reset releases, the shortest pulses
# of both mux outputs and the first errors
SWITCH_SUMMARY = grep -E 'pulse .*: shortest|netlist .* released|ERROR' $(SIM_LOGS)/$(1).log | head -n 8 | sed 's/^/    /'
switch-test:
	@mkdir -p $(SIM_LOGS)
	@start=$$(date +%s); passed=0; failed=0; \
	$(call run_sim,switch,dprx_switch_tb,tb/dprx_switch_tb.sv $(PULSE_SOURCES),$(SIM_MODELS),,^BENCH PASS$$); \
	$(call SWITCH_SUMMARY,switch); \
	$(call sim_total,switch-test)

# The same test on the final netlist, with delays from the final layout.
# Every flop starts unknown, and the testbench resets the netlist in the
# power-up sequence of the integration notes: a reset in test mode, then the
# core and link resets, then the MAC reset. SWITCH_SEED starts every flop at
# a random value instead, and SWITCH_PLUSARGS changes the sequence
# (+no_test_reset leaves out the test mode reset, +mac_lag=N sets the MAC
# reset's lag in sys_hi cycles).
SWITCH_NETLIST ?= $(FINAL).v
SWITCH_CORNER ?= SS
SWITCH_SEED ?=
SWITCH_PLUSARGS ?=
SWITCH_DIR := $(BUILD)/switch
SWITCH_SDF := $(SWITCH_DIR)/$(FINAL_STAGE)_$(SWITCH_CORNER).sdf
SWITCH_MODELS := $(SWITCH_DIR)/models/asap7sc7p5t_primitives.v \
	$(foreach vt,$(VT_FLAVOURS),$(foreach family,AO INVBUF OA SEQ SIMPLE,$(SWITCH_DIR)/models/asap7sc7p5t_$(family)_$(vt).v))
SWITCH_OPTIONS = $(call SIM_SDF,dprx_switch_tb.dut,$(SWITCH_SDF),$(basename $(notdir $(MACRO_MODELS)))) \
	$(call SIM_TIMING_CHECKS,$(SWITCH_DIR)/timing_checks_$(SWITCH_CORNER).txt) $(if $(SWITCH_SEED),$(call SIM_RANDOM_START,$(SWITCH_SEED))) \
	$(SWITCH_PLUSARGS)
# Write the SDF of the final layout at a corner and copy the cell models
# with their timing into a folder. Give a recipe
# $(call netlist_delays,TARGET,NETLIST,FOLDER,SDF,CORNER).
define netlist_delays
	@mkdir -p $(SIM_LOGS) $(3)
	@for file in $(2) $(FINAL).odb $(FINAL).spef; do \
		test -s $$file || { echo "$(1): cannot run without $$file"; exit 1; }; \
	done
	@echo "$(1): writing $(4), log in $(LOGS)/write_sdf.log"
	@rm -f $(4)
	@SDF_FILE=$(abspath $(4)) SDF_CORNER=$(5) $(PNR_RUN) scripts/write_sdf.tcl > $(LOGS)/write_sdf.log 2>&1 \
		&& test -s $(4) || { tail -n 20 $(LOGS)/write_sdf.log; echo "$(1): FAILED to write the SDF"; exit 1; }
	@python3 scripts/timed_cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(3)/models $(VT_FLAVOURS)
endef

# The netlist's shortest mux pulses against half the faster period. A miss
# must stand in the open items under its own row, and a row with nothing
# missed under it fails too.
PULSE_PENDING ?= signoff/pending
PULSE_PENDING_KEY := own:mux_pulse_netlist
pulse_bound = python3 scripts/check_pulse_bound.py --pending $(PULSE_PENDING) --key $(PULSE_PENDING_KEY) $(1)

switch-test-netlist:
	$(call netlist_delays,switch-test-netlist,$(SWITCH_NETLIST),$(SWITCH_DIR),$(SWITCH_SDF),$(SWITCH_CORNER))
	@start=$$(date +%s); passed=0; failed=0; \
	$(call run_sim,switch_netlist_$(SWITCH_CORNER),dprx_switch_tb,$(call SIM_DEFINE,SWITCH_NETLIST) tb/dprx_switch_tb.sv $(PULSE_SOURCES) $(SWITCH_NETLIST),$(call SIM_LIBRARY,$(SWITCH_MODELS) $(MACRO_MODELS)),$(SWITCH_OPTIONS),^BENCH PASS$$); \
	$(call SWITCH_SUMMARY,switch_netlist_$(SWITCH_CORNER)); \
	$(call sim_total,switch-test-netlist)
	@$(call pulse_bound,$(SIM_LOGS)/switch_netlist_$(SWITCH_CORNER).log)

switch-test-netlist-ff:
	@$(MAKE) --no-print-directory switch-test-netlist SWITCH_CORNER=FF

# Power-up test, resets released in each order, on the RTL and on the final
# netlist. Runs go POWERUP_JOBS at a time on one thread each, and each run's
# lines are printed as it ends. A run without its PASS line counts as failed.
POWERUP_JOBS ?= 4
POWERUP_ORDERS := 0 1 2 3 4 5 6
POWERUP_SEEDS ?= $(shell seq 1 20)
POWERUP_SOURCES := tb/dprx_powerup_tb.sv $(PULSE_SOURCES)
POWERUP_SUMMARY = { grep -E 'power-up:|released|ERROR' $(SIM_LOGS)/$(1).log | head -n 12; \
	grep -E 'pulse .*: shortest' $(SIM_LOGS)/$(1).log; } | sed 's/^/    /'

# Give a recipe powerup_job NAME SOURCES LIBRARY OPTIONS, then powerup_total
define powerup_runner
start=$$(date +%s); runs=(); \
powerup_job() { \
	local name=$$1 sources=$$2 library=$$3 options=$$4; \
	while [ $$(jobs -rp | wc -l) -ge $(POWERUP_JOBS) ]; do wait -n; done; \
	runs+=($$name); rm -f $(SIM_LOGS)/$$name.result; \
	( passed=0; failed=0; \
	  { $(call run_sim,$$name,dprx_powerup_tb,$$sources,$$library,$$options,^BENCH PASS$$); \
	    $(call POWERUP_SUMMARY,$$name); } > $(SIM_LOGS)/$$name.result 2>&1; \
	  cat $(SIM_LOGS)/$$name.result ) & \
}
endef

define powerup_total
wait; passed=0; \
for name in "$${runs[@]}"; do \
	if grep -q "^$$name: PASS in " $(SIM_LOGS)/$$name.result 2>/dev/null; then passed=$$((passed + 1)); fi; \
done; \
failed=$$(( $${#runs[@]} - passed )); \
$(call sim_total,$(1))
endef

# On the RTL, orders 0 to 6 in four states, then each seed in two states
# from random values with order seed mod 7
powerup-test: SIM_THREADS = 1
powerup-test:
	@mkdir -p $(SIM_LOGS)
	@$(powerup_runner); \
	for order in $(POWERUP_ORDERS); do \
		powerup_job powerup_order$$order "$(POWERUP_SOURCES)" "$(SIM_MODELS)" "+order=$$order"; \
	done; \
	for seed in $(POWERUP_SEEDS); do \
		powerup_job powerup_seed$$seed "$(POWERUP_SOURCES)" "$(SIM_MODELS)" \
			"+order=$$((seed % 7)) $(call SIM_TWO_STATE_START,$$seed,$(DESIGN))"; \
	done; \
	$(call powerup_total,powerup-test)

# On the final netlist with delays from the layout, as the netlist switch
# test runs it: orders 0 to 6 from unknown flops, then each seed from random
# flops with order seed mod 7
POWERUP_NETLIST ?= $(FINAL).v
POWERUP_CORNER ?= SS
POWERUP_NETLIST_SEEDS ?= 1 2 3
POWERUP_DIR ?= $(BUILD)/powerup
POWERUP_SDF = $(POWERUP_DIR)/$(FINAL_STAGE)_$(POWERUP_CORNER).sdf
POWERUP_MODELS = $(patsubst $(SWITCH_DIR)/%,$(POWERUP_DIR)/%,$(SWITCH_MODELS))
POWERUP_NETLIST_SOURCES = $(call SIM_DEFINE,POWERUP_NETLIST) $(POWERUP_SOURCES) $(POWERUP_NETLIST)
POWERUP_OPTIONS = $(call SIM_SDF,dprx_powerup_tb.dut,$(POWERUP_SDF),$(basename $(notdir $(MACRO_MODELS))))
powerup-test-netlist: SIM_THREADS = 1
powerup-test-netlist:
	$(call netlist_delays,powerup-test-netlist,$(POWERUP_NETLIST),$(POWERUP_DIR),$(POWERUP_SDF),$(POWERUP_CORNER))
	@$(powerup_runner); \
	library="$(call SIM_LIBRARY,$(POWERUP_MODELS) $(MACRO_MODELS))"; \
	for order in $(POWERUP_ORDERS); do \
		powerup_job powerup_netlist_$(POWERUP_CORNER)_order$$order "$(POWERUP_NETLIST_SOURCES)" "$$library" \
			"+order=$$order $(POWERUP_OPTIONS) $(call SIM_TIMING_CHECKS,$(POWERUP_DIR)/timing_checks_$(POWERUP_CORNER)_order$$order.txt)"; \
	done; \
	for seed in $(POWERUP_NETLIST_SEEDS); do \
		powerup_job powerup_netlist_$(POWERUP_CORNER)_seed$$seed "$(POWERUP_NETLIST_SOURCES)" "$$library" \
			"+order=$$((seed % 7)) $(POWERUP_OPTIONS) $(call SIM_TIMING_CHECKS,$(POWERUP_DIR)/timing_checks_$(POWERUP_CORNER)_seed$$seed.txt) $(call SIM_RANDOM_START,$$seed)"; \
	done; \
	$(call powerup_total,powerup-test-netlist)
	@$(call pulse_bound,$(foreach run,$(POWERUP_ORDERS:%=order%) $(POWERUP_NETLIST_SEEDS:%=seed%),$(SIM_LOGS)/powerup_netlist_$(POWERUP_CORNER)_$(run).log))

powerup-test-netlist-ff:
	@$(MAKE) --no-print-directory powerup-test-netlist POWERUP_CORNER=FF

.PHONY: powerup-test powerup-test-netlist powerup-test-netlist-ff

# Test vectors from the reference model
cases:
	@mkdir -p $(LOGS)
	@echo "cases: regenerating tests/cases"
	@start=$$(date +%s); failed=0; \
	PYTHONDONTWRITEBYTECODE=1 python3 model/make_cases.py 2>&1 | tee $(LOGS)/cases.log || failed=1; \
	passed=$$(grep -c ' written to ' $(LOGS)/cases.log || true); \
	if [ $$passed -eq 0 ]; then failed=1; fi; \
	echo "cases: done in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Reference model tests, with the release setting that REVISION reads
test-model:
	@mkdir -p $(LOGS)
	@start=$$(date +%s); status=0; \
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/model --revision=$(RELEASE_REVISION) 2>&1 \
		| tee $(LOGS)/test_model.log || status=$$?; \
	count() { tail -n 1 $(LOGS)/test_model.log | awk -v pattern="$$1" \
		'{for (i = 2; i <= NF; i++) if ($$i ~ pattern) total += $$(i - 1)} END {print total + 0}'; }; \
	passed=$$(count '^passed'); failed=$$(count '^(failed|errors?)'); \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then failed=1; fi; \
	echo "test-model: done in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

.PHONY: equiv unit bench switch-test switch-test-netlist switch-test-netlist-ff cases test-model

# Continuous integration: every check that needs no routed layout
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(dir $(BUILD))signoff
CI_STAGE := 3_3_spare_cells
.PHONY: ci ci-signoff ci-early ci-revision
ci:
	@$(MAKE) --no-print-directory test-model
	@$(MAKE) --no-print-directory script-tests
	@$(MAKE) --no-print-directory unit
	@$(MAKE) --no-print-directory bench BENCH_TESTS="$(OWN_BENCH_TESTS)"
	@$(MAKE) --no-print-directory powerup-test
	@$(MAKE) --no-print-directory ci-signoff
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory equiv EQUIV_STAGE=$(CI_STAGE)
	@$(MAKE) --no-print-directory ci-early
	@$(MAKE) --no-print-directory ci-revision
	@echo "ci: all checks passed"

ci-signoff:
	@echo "signoff: lock, design, bench, coverage and mutants"
	$(SIGNOFF) run signoff/dprx.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci

# REVISION against the release setting: the setting in every sign-off bench
# run, the register unit test and bench run with it, the failing cases, the
# roll-in against release 1.4's register tests, and the configuration. The
# sign-off's lock, design and bench checks run in ci-signoff.
ci-revision:
	@$(MAKE) --no-print-directory check-release-setting
	@$(MAKE) --no-print-directory unit UNIT_BENCHES=dprx_regs_tb
	@$(MAKE) --no-print-directory bench BENCH_TESTS=regs
	@$(MAKE) --no-print-directory revision-faults
	@$(MAKE) --no-print-directory rollin-test
	@echo "signoff: validate signoff/dprx.toml"
	$(SIGNOFF) validate signoff/dprx.toml

ci-early: $(BUILD)/$(CI_STAGE).odb
	@echo "signoff: early run on $(CI_STAGE).def"
	$(SIGNOFF) run signoff/dprx.toml --early $(BUILD)/$(CI_STAGE).def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# Scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(FINAL).v
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.txt
SCAN_DIR := $(BUILD)/scan
# Flops that the shift test must see loaded and unloaded, found in the order
# report beside the chain report. The testbench includes the file with their
# QN pins through a macro that holds its path.
SCAN_WATCH ?= u_regs.select_revision$$_DFF_P_
SCAN_ORDER = $(dir $(SCAN_REPORT))scan_order.txt
scan_watch = python3 scripts/scan_watch.py --order $(SCAN_ORDER) --chains $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
	--out $(1) $(foreach name,$(SCAN_WATCH),'$(name)')
scan_watch_define = $(call SIM_DEFINE,SCAN_WATCH_FILE='"$(abspath $(1))/scan_watch.svh"')
scan_watch_summary = grep -E '^scan_shift: (watched|no flop watched)' $(SIM_LOGS)/$(1).log | sed 's/^/    /'
NETLIST_MODELS := $(SCAN_DIR)/models/asap7sc7p5t_primitives.v \
	$(foreach vt,$(VT_FLAVOURS),$(foreach family,AO INVBUF OA SEQ SIMPLE,$(SCAN_DIR)/models/asap7sc7p5t_$(family)_$(vt).v))
scan-shift:
	@mkdir -p $(SIM_LOGS) $(SCAN_DIR)
	@test -s $(SCAN_NETLIST) || { echo "scan-shift: cannot run without $(SCAN_NETLIST)"; exit 1; }
	@python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(SCAN_DIR)/models $(VT_FLAVOURS)
	@python3 scripts/scan_chains.py $(SCAN_REPORT) $(SCAN_DIR)/chains.txt
	@$(call scan_watch,$(SCAN_DIR))
	@start=$$(date +%s); passed=0; failed=0; \
	$(call run_sim,scan_shift,dprx_scan_tb,$(call scan_watch_define,$(SCAN_DIR)) tests/scan/dprx_scan_tb.sv $(SCAN_NETLIST),$(call SIM_LIBRARY,$(NETLIST_MODELS) $(MACRO_MODELS)),+chains=$(SCAN_DIR)/chains.txt +watch=$(SCAN_DIR)/scan_watch.txt,^SCAN PASS$$); \
	$(call scan_watch_summary,scan_shift); \
	$(call sim_total,scan-shift)

# Four-state reset check of the RTL
reset-check:
	@mkdir -p $(SIM_LOGS)
	@start=$$(date +%s); passed=0; failed=0; \
	$(call run_sim,reset_check,dprx_reset_tb,tb/dprx_reset_tb.sv,$(SIM_MODELS),,^1 passed); \
	$(call sim_total,reset-check)

# The same check on the final netlist with delays from the layout. Every flop
# starts unknown, each functional clock starts on its first falling edge,
# scan_clk stays low, and the three resets are released together.
RESET_NETLIST ?= $(FINAL).v
RESET_CORNER ?= SS
RESET_DIR := $(BUILD)/reset_netlist
RESET_SDF = $(RESET_DIR)/$(FINAL_STAGE)_$(RESET_CORNER).sdf
RESET_MODELS = $(patsubst $(SWITCH_DIR)/%,$(RESET_DIR)/%,$(SWITCH_MODELS))
RESET_OPTIONS = $(call SIM_SDF,dprx_reset_tb.dut,$(RESET_SDF),$(basename $(notdir $(MACRO_MODELS)))) \
	$(call SIM_TIMING_CHECKS,$(RESET_DIR)/timing_checks.txt)
reset-check-netlist:
	$(call netlist_delays,reset-check-netlist,$(RESET_NETLIST),$(RESET_DIR),$(RESET_SDF),$(RESET_CORNER))
	@start=$$(date +%s); passed=0; failed=0; \
	$(call run_sim,reset_check_netlist,dprx_reset_tb,$(call SIM_DEFINE,RESET_NETLIST) tb/dprx_reset_tb.sv $(RESET_NETLIST),$(call SIM_LIBRARY,$(RESET_MODELS) $(MACRO_MODELS)),$(RESET_OPTIONS),^1 passed); \
	$(call sim_total,reset-check-netlist)

# Scan shift of the final netlist with delays from the layout, at the slow
# corner for setup and at the fast corner for hold. A run with a timing check
# violation fails too, and a missing violation list counts as one.
SCAN_TIMED_DIR := $(BUILD)/scan_netlist
SCAN_TIMED_MODELS = $(patsubst $(SWITCH_DIR)/%,$(SCAN_TIMED_DIR)/%,$(SWITCH_MODELS))
SCAN_TIMED_OPTIONS = +chains=$(SCAN_TIMED_DIR)/chains.txt \
	$(call SIM_SDF,dprx_scan_tb.dut,$(SCAN_TIMED_DIR)/$(FINAL_STAGE)_$$corner.sdf,$(basename $(notdir $(MACRO_MODELS)))) \
	$(call SIM_TIMING_CHECKS,$(SCAN_TIMED_DIR)/timing_checks_$$corner.txt)
scan-shift-netlist:
	@$(call scan_watch,$(SCAN_TIMED_DIR))
	$(call netlist_delays,scan-shift-netlist,$(SCAN_NETLIST),$(SCAN_TIMED_DIR),$(SCAN_TIMED_DIR)/$(FINAL_STAGE)_SS.sdf,SS)
	$(call netlist_delays,scan-shift-netlist,$(SCAN_NETLIST),$(SCAN_TIMED_DIR),$(SCAN_TIMED_DIR)/$(FINAL_STAGE)_FF.sdf,FF)
	@python3 scripts/scan_chains.py $(SCAN_REPORT) $(SCAN_TIMED_DIR)/chains.txt
	@start=$$(date +%s); passed=0; failed=0; \
	for corner in SS FF; do \
		checks=$(SCAN_TIMED_DIR)/timing_checks_$$corner.txt; \
		rm -f $$checks; \
		$(call run_sim,scan_shift_netlist_$$corner,dprx_scan_tb,$(call scan_watch_define,$(SCAN_TIMED_DIR)) tests/scan/dprx_scan_tb.sv $(SCAN_NETLIST),$(call SIM_LIBRARY,$(SCAN_TIMED_MODELS) $(MACRO_MODELS)),$(SCAN_TIMED_OPTIONS) +watch=$(SCAN_TIMED_DIR)/scan_watch.txt,^SCAN PASS$$); \
		$(call scan_watch_summary,scan_shift_netlist_$$corner); \
		if [ ! -f $$checks ]; then \
			echo "scan_shift_netlist_$$corner: FAIL, the simulator wrote no $$checks"; \
		elif [ $$(wc -l < $$checks) -gt 1 ]; then \
			echo "scan_shift_netlist_$$corner: FAIL with $$(( $$(wc -l < $$checks) - 1 )) timing check violations, list in $$checks"; \
			head -n 4 $$checks | sed 's/^/    /'; \
		else \
			echo "scan_shift_netlist_$$corner: no timing check violation"; \
			continue; \
		fi; \
		if [ $$result = PASS ]; then passed=$$((passed - 1)); failed=$$((failed + 1)); fi; \
	done; \
	$(call sim_total,scan-shift-netlist)

.PHONY: reset-check-netlist scan-shift-netlist

# Hand-off views of the final layout
VIEW_DIR := $(BUILD)/views
VIEW_WORK_DIR := $(BUILD)/view_work
VIEW_MODES := r1 r2 shift
# Timing views by mode and corner. Scan shift needs no typical view, because
# the tester's clock is slow and only setup at SS and hold at FF are at stake.
VIEW_TIMING := r1:SS r1:TT r1:FF r2:SS r2:TT r2:FF shift:SS shift:FF
VIEW_INPUTS = $(FINAL).odb $(FINAL).spef $(SETTINGS) $(SDC_INPUTS)
VIEW_ENV = VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_WORK_DIR=$(abspath $(VIEW_WORK_DIR))
VIEW_FILES = $(DESIGN).lef $(DESIGN).gds $(DESIGN).v $(DESIGN).spef $(VIEW_MODES:%=$(DESIGN)_%.sdc) \
	$(foreach view,$(VIEW_TIMING),$(DESIGN)_$(subst :,_,$(view)).lib) $(DESIGN)_spare_cells.tsv

# Give a recipe write_view NAME FILE SCRIPT [VARIABLE=VALUE ...]
# A view is written again only when the content of its inputs, its script,
# its settings or the view itself has changed, so a damaged view is replaced.
define view_writer
mkdir -p $(LOGS) $(VIEW_DIR) $(VIEW_WORK_DIR); \
for input in $(VIEW_INPUTS); do \
	test -s $$input || { echo "views: cannot run without $$input"; exit 1; }; \
done; \
inputs=$$(cat $(VIEW_INPUTS) | sha256sum | cut -c 1-64); \
write_view() { \
	local name=$$1 file=$(VIEW_DIR)/$$2 script=$$3; shift 3; \
	local stamp=$(VIEW_WORK_DIR)/$$name.stamp log=$(LOGS)/views_$$name.log; \
	local settings="$$*" root="$(CURDIR)/"; \
	local want="$$inputs $$(sha256sum < $$script | cut -c 1-64) $${settings//"$$root"/}"; \
	if [ -s $$file ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$want $$(sha256sum < $$file | cut -c 1-64)" ]; then \
		echo "views: $$(basename $$file) is up to date"; \
		return 0; \
	fi; \
	echo "views: writing $$(basename $$file), log in $$log"; \
	rm -f $$file $$stamp; \
	env $(VIEW_ENV) "$$@" $(PNR_RUN) $$script > $$log 2>&1 && test -s $$file \
		|| { tail -n 20 $$log; echo "views: $$(basename $$file) FAILED"; return 1; }; \
	grep -E '^(Wrote|Took|Exact|Dropped)' $$log | sed 's/^/views: /'; \
	echo "$$want $$(sha256sum < $$file | cut -c 1-64)" > $$stamp; \
}
endef

abstract:
	@$(view_writer); \
	write_view abstract $(DESIGN).lef scripts/write_abstract.tcl

# Write the constraints of every mode, then the timing views one session each
views: abstract
	@$(view_writer); \
	for mode in $(VIEW_MODES); do \
		write_view sdc_$$mode $(DESIGN)_$$mode.sdc scripts/write_sdc_view.tcl SDC_FILE=$(dir $(SDC_FILE))$$mode.sdc || exit 1; \
	done; \
	for view in $(VIEW_TIMING); do \
		mode=$${view%:*}; corner=$${view#*:}; \
		write_view lib_$${mode}_$$corner $(DESIGN)_$${mode}_$$corner.lib scripts/write_timing_view.tcl \
			SDC_FILE=$(dir $(SDC_FILE))$$mode.sdc VIEW_CORNER=$$corner || exit 1; \
	done; \
	write_view spare_cells $(DESIGN)_spare_cells.tsv scripts/write_spare_view.tcl || exit 1
	@test $(FINAL).gds -nt $(FINAL).def \
		|| { echo "views: $(FINAL).gds is missing or older than the final DEF"; exit 1; }
	@cp $(FINAL).gds $(VIEW_DIR)/$(DESIGN).gds
	@cp $(FINAL).v $(VIEW_DIR)/$(DESIGN).v
	@cp $(FINAL).spef $(VIEW_DIR)/$(DESIGN).spef
	@echo "views: copied the GDS, the netlist and the SPEF"
	@for file in $$(ls $(VIEW_DIR)); do \
		case " $(VIEW_FILES) " in \
			*" $$file "*) ;; \
			*) rm -f $(VIEW_DIR)/$$file; echo "views: removed $$file, which is no longer a view";; \
		esac; \
	done
	@$(MAKE) --no-print-directory check-views

# Read the views back: each file, the constraints on the netlist, and each
# timing view with the abstract in a wrapper, one path per clock and side
CHECK_VIEW_DIR ?= $(VIEW_DIR)
.PHONY: check-views
check-views:
	@mkdir -p $(LOGS) $(VIEW_WORK_DIR)
	@start=$$(date +%s); passed=0; failed=0; \
	for file in $(VIEW_FILES); do \
		if [ ! -s $(CHECK_VIEW_DIR)/$$file ]; then \
			failed=$$((failed + 1)); echo "FAIL file_$$file: missing or empty in $(CHECK_VIEW_DIR)"; \
		elif [[ $$file == *.spef ]] && ! head -n 20 $(CHECK_VIEW_DIR)/$$file | grep -q '^\*DESIGN "$(DESIGN)"'; then \
			failed=$$((failed + 1)); echo "FAIL file_$$file: no *DESIGN \"$(DESIGN)\" in its header"; \
		else \
			passed=$$((passed + 1)); echo "PASS file_$$file: $$(stat -L -c %s $(CHECK_VIEW_DIR)/$$file) bytes"; \
		fi; \
	done; \
	run_check() { \
		local name=$$1 script=$$2 log=$(LOGS)/check_views_$$1.log status=0 runner="$(VIEWER_RUN)"; shift 2; \
		if [[ $$script == *.py ]]; then runner=python3; fi; \
		env CHECK_VIEW_DIR=$(abspath $(CHECK_VIEW_DIR)) $(VIEW_ENV) "$$@" $$runner $$script > $$log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL) ' $$log; \
		local good=$$(grep -c '^PASS ' $$log) bad=$$(grep -c '^FAIL ' $$log); \
		passed=$$((passed + good)); failed=$$((failed + bad)); \
		if ! grep -q '^Finished with ' $$log || [ $$good -eq 0 ] || { [ $$status -ne 0 ] && [ $$bad -eq 0 ]; }; then \
			failed=$$((failed + 1)); \
			echo "FAIL $$name: the check did not finish, log in $$log"; \
			tail -n 5 $$log | sed 's/^/    /'; \
		fi; \
	}; \
	echo "check_views: constraints of $(VIEW_MODES) on $(DESIGN).v"; \
	run_check constraints scripts/check_view_constraints.tcl VIEW_MODES="$(VIEW_MODES)"; \
	for view in $(VIEW_TIMING); do \
		mode=$${view%:*}; corner=$${view#*:}; \
		echo "check_views: $(DESIGN)_$${mode}_$$corner.lib with $(DESIGN).lef"; \
		run_check $${mode}_$$corner scripts/check_views.tcl VIEW_MODE=$$mode VIEW_CORNER=$$corner; \
	done; \
	echo "check_views: $(DESIGN)_spare_cells.tsv on $(DESIGN).v and the spare stage's table"; \
	run_check spare_cells scripts/check_spare_view.py SPARE_TABLE=$(abspath $(BUILD))/reports/spare_cells.tsv \
		ECO_CHANGES=$(if $(ECO_CHANGES),$(abspath $(ECO_CHANGES))); \
	echo "check-views: done in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Floorplan targets on the floorplan and the final DEF, then the final layout
FLOORPLAN_DEF ?= $(BUILD)/2_1_floorplan.def
LAYOUT_DEF ?= $(FINAL).def
LAYOUT_SPEF ?= $(FINAL).spef
LAYOUT_LEF ?= $(VIEW_DIR)/$(DESIGN).lef
check-layout: abstract
	@failed=""; \
	for def in $(abspath $(FLOORPLAN_DEF) $(LAYOUT_DEF)); do \
		log=$(LOGS)/check_layout_$$(basename $$def .def).log; \
		echo "check_floorplan: $$def"; \
		CHECK_DEF=$$def $(PNR_RUN) scripts/check_floorplan.tcl > $$log 2>&1 || failed="$$failed, check_floorplan on $$(basename $$def)"; \
		grep -E '^(PASS|FAIL|INFO |check_floorplan)' $$log; \
	done; \
	echo "check_layout: $(LAYOUT_DEF)"; \
	CHECK_DEF=$(abspath $(LAYOUT_DEF)) CHECK_SPEF=$(abspath $(LAYOUT_SPEF)) CHECK_LEF=$(abspath $(LAYOUT_LEF)) \
		$(PNR_RUN) scripts/check_layout.tcl > $(LOGS)/check_layout.log 2>&1 || failed="$$failed, check_layout"; \
	grep -E '^(PASS|FAIL|INFO |check_layout)' $(LOGS)/check_layout.log; \
	if [ -n "$$failed" ]; then echo "check-layout: FAIL in $${failed#, }"; exit 1; fi; \
	echo "check-layout: all checks passed"

# Release sign-off: release 1.1 rebuilt for the pins, release 1.5 rebuilt
# for the frozen start and its abstract, the layout of this checkout, its
# views with their pins against release 1.5's, the sign-off run at the release
# bars, and the own checks on the final layout, with a summary. Every step
# runs even when one before it fails, but none runs on a layout that the
# flow could not finish, since the build folder may hold an older one. The
# views come before the sign-off run, whose faults damage copies of them.
# The sign-off folder is emptied first, so that no step can read an older
# run's figures. A release run compares its figures with runs/signoff.csv,
# which only a run without the release bars can write: RECORD=1 makes that
# run. SIGNOFF_FLAGS adds options to the run.
SIGNOFF_OWN_STEPS := bench-own scan-shift scan-shift-netlist check-layout check-scan reset-check reset-check-netlist switch-test \
	switch-test-netlist switch-test-netlist-ff powerup-test powerup-test-netlist powerup-test-netlist-ff target-hold-buffers target-cell-power \
	check-spares target-spare-reach revision-read-netlist
# The own steps run after the sign-off run, so the power-up runs may use
# eight cores.
SIGNOFF_STEP_FLAGS := POWERUP_JOBS=8
SIGNOFF_FLAGS ?=
RECORD ?=
SIGNOFF_BARS = $(if $(RECORD),--record,--release)
signoff:
	@mkdir -p $(LOGS)
	@rows=(); passed=0; failed=0; \
	run_step() { \
		local name=$$1 begin=$$(date +%s) result=PASS; shift; \
		echo "signoff: $$name, log in $(LOGS)/signoff_$$name.log"; \
		"$$@" 2>&1 | tee $(LOGS)/signoff_$$name.log || result=FAIL; \
		if [ $$result = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		rows+=("$$name|$$result|$$(( $$(date +%s) - begin ))|$$(grep -v -E '^\s*$$|^make(\[[0-9]+\])?: ' $(LOGS)/signoff_$$name.log | tail -n 1 | cut -c 1-60)"); \
	}; \
	run_step release-1.1 $(MAKE) --no-print-directory release-1.1; \
	run_step release-1.5 $(MAKE) --no-print-directory release-1.5; \
	run_step gds $(MAKE) --no-print-directory gds; \
	if [ $$failed -eq 0 ]; then \
		rm -rf $(SIGNOFF_OUT)/$(DESIGN); \
		echo "signoff: emptied $(SIGNOFF_OUT)/$(DESIGN)"; \
		run_step views $(MAKE) --no-print-directory views; \
		run_step lef-pins $(MAKE) --no-print-directory lef-pins; \
		run_step signoff-run $(SIGNOFF) run signoff/dprx.toml $(SIGNOFF_BARS) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		for step in $(SIGNOFF_OWN_STEPS); do \
			run_step $$step $(MAKE) --no-print-directory $$step $(SIGNOFF_STEP_FLAGS); \
		done; \
	else \
		for step in views lef-pins signoff-run $(SIGNOFF_OWN_STEPS); do \
			rows+=("$$step|NOT RUN|0|no final layout"); \
			failed=$$((failed + 1)); \
		done; \
	fi; \
	echo; \
	printf '%-22s %-8s %8s  %s\n' step result seconds "last line"; \
	for row in "$${rows[@]}"; do \
		IFS='|' read -r name result seconds detail <<< "$$row"; \
		printf '%-22s %-8s %8s  %s\n' "$$name" "$$result" "$$seconds" "$$detail"; \
	done; \
	echo "Flat timing across a hierarchy does not apply, because the block is flat."; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The final layout's pins in its abstract, byte for byte against release
# 1.5's abstract
.PHONY: lef-pins
lef-pins: abstract
	@for lef in $(RELEASE_1_5)/views/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).lef; do \
		test -s $$lef || { echo "lef-pins: cannot run without $$lef"; exit 1; }; \
	done
	@python3 scripts/lef_pins.py $(RELEASE_1_5)/views/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).lef

.PHONY: scan-shift reset-check abstract views check-layout signoff bench-own

# The testbench runs that design.json has no room for
bench-own:
	@$(MAKE) --no-print-directory bench BENCH_TESTS="$(OWN_BENCH_TESTS)"

# Spare cell groups of the final layout for the integration notes, from the
# spare cell view, which is written here if it is missing or out of date
SPARE_DOC ?= doc/spare_groups.rst
.PHONY: spare-groups
spare-groups:
	@$(view_writer); \
	write_view spare_cells $(DESIGN)_spare_cells.tsv scripts/write_spare_view.tcl
	@python3 scripts/spare_groups.py --table $(VIEW_DIR)/$(DESIGN)_spare_cells.tsv \
		--lef $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--out $(SPARE_DOC) --run "$(LAYOUT_RUN)" $(if $(ECO_CHANGES),--changes $(ECO_CHANGES))

clean:
	rm -rf $(BUILD)

FORCE:

include eco/metal_eco.mk tests/netlist/read.mk tests/revision/revision.mk
