# Metal-only change on the routed layout of this checkout

# A change lives in a folder of its own (METAL_ECO=eco/NAME), which holds
# its change table changes.tsv and change.mk. change.mk sets
# ECO_BASE_DEF_SHA256, the recorded SHA-256 of the final DEF that the change
# starts from, and may set ECO_RTL_DIR, a copy of the sources with the
# change made in the RTL, for the change's synthesis.
METAL_ECO ?=
ifneq ($(METAL_ECO),)
include $(METAL_ECO)/change.mk
endif
ECO_NAME = $(notdir $(METAL_ECO))
ECO_BUILD = build/$(DESIGN)_$(ECO_NAME)
ECO_STAGE = 7_$(ECO_NAME)
ECO_FINAL = $(ECO_BUILD)/$(ECO_STAGE)
ECO_BASE := build/$(DESIGN)
ECO_CHANGE_TABLE = $(METAL_ECO)/changes.tsv
ECO_LOGS = $(ECO_BUILD)/logs
ECO_WORK = $(ECO_BUILD)/eco_work
# Wires may change on M1 to M4, and the router lays them on M2 to M4, so
# that M5 and above and their vias stay as the base layout has them
ECO_LAYERS := M1 M2 M3 M4
ECO_ROUTE_LAYERS := M2 M3 M4

# Own checks on the changed layout: its build folder, stage, sign-off
# folder, the changed RTL and the change table
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINAL_STAGE=$(ECO_STAGE) METAL_ECO=$(METAL_ECO) \
	SIGNOFF_NAME=$(DESIGN)_$(ECO_NAME) ECO_CHANGES=$(ECO_CHANGE_TABLE) SPARE_TABLE=$(ECO_BUILD)/reports/spare_cells.tsv \
	$(if $(ECO_RTL_DIR),RTL_FILES="$$(ls $(ECO_RTL_DIR)/rtl/*.v | xargs)")

# Stop every change target that is not given a change
define eco_given
	@test -n "$(METAL_ECO)" || { echo "$(1): no metal-only change given, name its folder as METAL_ECO=eco/NAME"; exit 1; }
	@for input in $(ECO_CHANGE_TABLE) $(METAL_ECO)/change.mk; do \
		test -s $$input || { echo "$(1): cannot run without $$input"; exit 1; }; \
	done
endef

.PHONY: eco-base eco-synth eco-stage eco-gds eco-views eco-lef-pins

# Hold the base layout to the recorded final DEF that the change starts from
eco-base:
	$(call eco_given,eco-base)
	@test -s $(ECO_BASE)/6_final.def || { echo "eco-base: cannot run without $(ECO_BASE)/6_final.def"; exit 1; }
	@sha=$$(sha256sum < $(ECO_BASE)/6_final.def | cut -c 1-64); \
	if [ "$$sha" != "$(ECO_BASE_DEF_SHA256)" ]; then \
		echo "eco-base: FAIL $(ECO_BASE)/6_final.def has SHA-256 $$sha, the change starts from $(ECO_BASE_DEF_SHA256)"; exit 1; \
	fi; \
	echo "eco-base: PASS $(ECO_BASE)/6_final.def equals the change's base, SHA-256 $$sha"

# Synthesize the changed RTL with the base flow's settings
eco-synth:
	$(call eco_given,eco-synth)
	@test -d "$(ECO_RTL_DIR)/rtl" || { echo "eco-synth: cannot run without the changed RTL, ECO_RTL_DIR/rtl"; exit 1; }
	@$(ECO_MAKE) synth

ifneq ($(METAL_ECO),)

# The change on the base layout: move the pins of the change table, route
# the changed nets with every other wire held, then check, extract and time
$(ECO_FINAL).stamp: FORCE
	@mkdir -p $(ECO_LOGS)
	@for input in $(ECO_BASE)/6_final.def $(ECO_CHANGE_TABLE); do \
		test -s $$input || { echo "$(ECO_STAGE): cannot run without $$input"; exit 1; }; \
	done
	@{ sha256sum $(ECO_BASE)/6_final.def $(ECO_CHANGE_TABLE) scripts/eco_def.py flow/metal_eco_route.tcl \
		flow/metal_eco.tcl $(SETTINGS) $(SDC_INPUTS); echo "$(ECO_LAYERS) $(ECO_ROUTE_LAYERS) $(VT_FLAVOURS)"; } \
		| sed 's|$(CURDIR)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(ECO_STAGE): inputs changed"; fi

$(ECO_FINAL).odb: $(ECO_FINAL).stamp
	@echo "$(ECO_STAGE): running, logs in $(ECO_LOGS)"
	@start=$$(date +%s); \
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(ECO_BUILD)/reports; \
	python3 scripts/eco_def.py connect --def $(ECO_BASE)/6_final.def --sha256 $(ECO_BASE_DEF_SHA256) \
		--changes $(ECO_CHANGE_TABLE) --layers "$(ECO_LAYERS)" \
		--out $(ECO_WORK)/connected.def --route-set $(ECO_WORK)/routes.tsv \
		&& cp $(ECO_WORK)/routes.tsv $(ECO_BUILD)/reports/$(ECO_STAGE)_routes.tsv \
		&& BUILD_DIR=$(abspath $(ECO_BUILD)) python3 scripts/eco_def.py route --connected $(ECO_WORK)/connected.def \
		--route-set $(ECO_WORK)/routes.tsv --router "$(PNR_RUN) $(abspath flow/metal_eco_route.tcl)" \
		--router-layers "$(ECO_ROUTE_LAYERS)" --layers "$(ECO_LAYERS)" \
		--work $(ECO_WORK) --out $(ECO_WORK)/routed.def | tee $(ECO_LOGS)/$(ECO_STAGE)_route.log \
		&& BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_STAGE=$(ECO_STAGE) ECO_DEF=$(abspath $(ECO_WORK))/routed.def \
		ECO_SPARES="$$(awk -F'\t' 'NR > 1 && $$1 ~ /^spare_/ {print $$1}' $(ECO_CHANGE_TABLE) | sort -u | xargs)" \
		$(PNR_RUN) flow/metal_eco.tcl > $(ECO_LOGS)/$(ECO_STAGE).log 2>&1 \
		|| { tail -n 30 $(ECO_LOGS)/$(ECO_STAGE).log; echo "$(ECO_STAGE): FAILED"; rm -f $@; exit 1; }; \
	grep -E '^(The changed layout|check_antennas|Changed layout|Timing )' $(ECO_LOGS)/$(ECO_STAGE).log | sed 's/^/$(ECO_STAGE): /'; \
	echo "$(ECO_STAGE): done in $$(( $$(date +%s) - start )) s"
	@for report in scan_chains.txt spare_cells.tsv m7_reservation.txt; do \
		cp $(ECO_BASE)/reports/$$report $(ECO_BUILD)/reports/$$report || exit 1; \
	done
	@cp $(ECO_BASE)/2_1_floorplan.def $(ECO_BUILD)/2_1_floorplan.def
	@python3 scripts/eco_report.py --changes $(ECO_CHANGE_TABLE) --routes $(ECO_BUILD)/reports/$(ECO_STAGE)_routes.tsv \
		--base $(ECO_BASE)/6_final.def --def $(ECO_FINAL).def \
		--segments $(ECO_BUILD)/reports/$(ECO_STAGE)_segments.txt > $(ECO_BUILD)/reports/$(ECO_STAGE)_changes.txt
	@echo "$(ECO_STAGE): copied the base layout's chain, spare and M7 reports and its floorplan DEF"

$(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).spef: $(ECO_FINAL).odb
	@test -s $@

$(ECO_FINAL).gds: $(ECO_FINAL).odb scripts/stream_gds.py
	@echo "$(ECO_STAGE).gds: streaming, log in $(ECO_LOGS)/$(ECO_STAGE)_gds.log"
	@$(STREAM_RUN) scripts/stream_gds.py -rd def_file=$(abspath $(ECO_FINAL)).def -rd gds_file=$(abspath $@) \
		-rd platform_dir=$(PLATFORM_DIR) -rd vt_flavours="$(VT_FLAVOURS)" -rd empty_cells="$(GDS_EMPTY_CELLS)" \
		> $(ECO_LOGS)/$(ECO_STAGE)_gds.log 2>&1 \
		|| { tail -n 40 $(ECO_LOGS)/$(ECO_STAGE)_gds.log; echo "$(ECO_STAGE).gds: FAILED"; exit 1; }
	@test -s $@ && echo "$(ECO_STAGE).gds: wrote $@"

eco-stage: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds
else
eco-stage eco-gds:
	$(call eco_given,$@)
endif

eco-views: eco-gds
	@$(ECO_MAKE) views

# The changed layout's pins in its LEF, byte for byte against the base
# layout's abstract
eco-lef-pins:
	$(call eco_given,eco-lef-pins)
	@$(MAKE) --no-print-directory abstract
	@for lef in $(ECO_BASE)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef; do \
		test -s $$lef || { echo "eco-lef-pins: cannot run without $$lef"; exit 1; }; \
	done
	@python3 scripts/lef_pins.py $(ECO_BASE)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef

# Any own check on the changed layout, for the faults of its configuration
eco-own-%:
	$(call eco_given,eco-own-$*)
	@$(ECO_MAKE) $*
