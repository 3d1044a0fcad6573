# REVISION register made in metal alone on release 1.3's routed layout

REVISION_BUILD := build/dprx_revision
REVISION_STAGE := 7_revision
REVISION_FINAL := $(REVISION_BUILD)/$(REVISION_STAGE)
REVISION_BASE := build/$(DESIGN)
REVISION_BASE_DEF_SHA256 := a6294da5d08ac36a63778d2105cad29418b662107608e9d84655756d5bcaa765
REVISION_CHANGES := eco/revision/changes.tsv
REVISION_SIGNOFF := signoff/dprx_revision.toml
REVISION_LOGS := $(REVISION_BUILD)/logs
REVISION_WORK := $(REVISION_BUILD)/eco_work
# Wires may change on M1 to M4, and the router lays them on M2 to M4, so
# that M5 and above and their vias stay as release 1.3 has them
REVISION_ECO_LAYERS := M1 M2 M3 M4
REVISION_ROUTE_LAYERS := M2 M3 M4

# Own checks on the changed layout: its build folder, stage, sign-off
# folder, the patched RTL and the change table
REVISION_MAKE = $(MAKE) --no-print-directory BUILD=$(REVISION_BUILD) FINAL_STAGE=$(REVISION_STAGE) \
	SIGNOFF_NAME=dprx_revision ECO_CHANGES=$(REVISION_CHANGES) SPARE_TABLE=$(REVISION_BUILD)/reports/spare_cells.tsv \
	RTL_FILES="$$(ls $(REVISION_DIR)/rtl/*.v | xargs)"

.PHONY: revision-base revision-synth revision-eco revision-gds revision-views revision-lef-pins

# Hold the base layout to release 1.3's recorded final DEF
revision-base:
	@test -s $(REVISION_BASE)/6_final.def || { echo "revision-base: cannot run without $(REVISION_BASE)/6_final.def"; exit 1; }
	@sha=$$(sha256sum < $(REVISION_BASE)/6_final.def | cut -c 1-64); \
	if [ "$$sha" != "$(REVISION_BASE_DEF_SHA256)" ]; then \
		echo "revision-base: FAIL $(REVISION_BASE)/6_final.def has SHA-256 $$sha, release 1.3 recorded $(REVISION_BASE_DEF_SHA256)"; exit 1; \
	fi; \
	echo "revision-base: PASS $(REVISION_BASE)/6_final.def equals release 1.3's final DEF, SHA-256 $$sha"

# Synthesize the patched RTL with the base flow's settings
revision-synth:
	@test -d $(REVISION_DIR)/rtl || { echo "revision-synth: cannot run without $(REVISION_DIR)/rtl, make revision-sources first"; exit 1; }
	@$(REVISION_MAKE) synth

# The change on the base layout: move the pins of the change table, route
# the changed nets with every other wire held, then check, extract and time
$(REVISION_FINAL).stamp: FORCE
	@mkdir -p $(REVISION_LOGS)
	@for input in $(REVISION_BASE)/6_final.def $(REVISION_CHANGES); do \
		test -s $$input || { echo "$(REVISION_STAGE): cannot run without $$input"; exit 1; }; \
	done
	@{ sha256sum $(REVISION_BASE)/6_final.def $(REVISION_CHANGES) scripts/eco_def.py flow/metal_eco_route.tcl \
		flow/metal_eco.tcl $(SETTINGS) $(SDC_INPUTS); echo "$(REVISION_ECO_LAYERS) $(REVISION_ROUTE_LAYERS) $(VT_FLAVOURS)"; } \
		| sed 's|$(CURDIR)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(REVISION_STAGE): inputs changed"; fi

$(REVISION_FINAL).odb: $(REVISION_FINAL).stamp
	@echo "$(REVISION_STAGE): running, logs in $(REVISION_LOGS)"
	@start=$$(date +%s); \
	rm -rf $(REVISION_WORK) && mkdir -p $(REVISION_WORK) $(REVISION_BUILD)/reports; \
	python3 scripts/eco_def.py connect --def $(REVISION_BASE)/6_final.def --sha256 $(REVISION_BASE_DEF_SHA256) \
		--changes $(REVISION_CHANGES) --layers "$(REVISION_ECO_LAYERS)" \
		--out $(REVISION_WORK)/connected.def --route-set $(REVISION_WORK)/routes.tsv \
		&& cp $(REVISION_WORK)/routes.tsv $(REVISION_BUILD)/reports/$(REVISION_STAGE)_routes.tsv \
		&& BUILD_DIR=$(abspath $(REVISION_BUILD)) python3 scripts/eco_def.py route --connected $(REVISION_WORK)/connected.def \
		--route-set $(REVISION_WORK)/routes.tsv --router "$(PNR_RUN) $(abspath flow/metal_eco_route.tcl)" \
		--router-layers "$(REVISION_ROUTE_LAYERS)" --layers "$(REVISION_ECO_LAYERS)" \
		--work $(REVISION_WORK) --out $(REVISION_WORK)/routed.def | tee $(REVISION_LOGS)/$(REVISION_STAGE)_route.log \
		&& BUILD_DIR=$(abspath $(REVISION_BUILD)) ECO_STAGE=$(REVISION_STAGE) ECO_DEF=$(abspath $(REVISION_WORK))/routed.def \
		ECO_SPARES="$$(awk -F'\t' 'NR > 1 && $$1 ~ /^spare_/ {print $$1}' $(REVISION_CHANGES) | sort -u | xargs)" \
		$(PNR_RUN) flow/metal_eco.tcl > $(REVISION_LOGS)/$(REVISION_STAGE).log 2>&1 \
		|| { tail -n 30 $(REVISION_LOGS)/$(REVISION_STAGE).log; echo "$(REVISION_STAGE): FAILED"; rm -f $@; exit 1; }; \
	grep -E '^(The changed layout|check_antennas|Changed layout|Timing )' $(REVISION_LOGS)/$(REVISION_STAGE).log | sed 's/^/$(REVISION_STAGE): /'; \
	echo "$(REVISION_STAGE): done in $$(( $$(date +%s) - start )) s"
	@for report in scan_chains.txt spare_cells.tsv m7_reservation.txt; do \
		cp $(REVISION_BASE)/reports/$$report $(REVISION_BUILD)/reports/$$report || exit 1; \
	done
	@cp $(REVISION_BASE)/2_1_floorplan.def $(REVISION_BUILD)/2_1_floorplan.def
	@python3 scripts/eco_report.py --changes $(REVISION_CHANGES) --routes $(REVISION_BUILD)/reports/$(REVISION_STAGE)_routes.tsv \
		--base $(REVISION_BASE)/6_final.def --def $(REVISION_FINAL).def \
		--segments $(REVISION_BUILD)/reports/$(REVISION_STAGE)_segments.txt > $(REVISION_BUILD)/reports/$(REVISION_STAGE)_changes.txt
	@echo "$(REVISION_STAGE): copied the base layout's chain, spare and M7 reports and its floorplan DEF"

$(REVISION_FINAL).def $(REVISION_FINAL).v $(REVISION_FINAL).spef: $(REVISION_FINAL).odb
	@test -s $@

$(REVISION_FINAL).gds: $(REVISION_FINAL).odb scripts/stream_gds.py
	@echo "$(REVISION_STAGE).gds: streaming, log in $(REVISION_LOGS)/$(REVISION_STAGE)_gds.log"
	@$(STREAM_RUN) scripts/stream_gds.py -rd def_file=$(abspath $(REVISION_FINAL)).def -rd gds_file=$(abspath $@) \
		-rd platform_dir=$(PLATFORM_DIR) -rd vt_flavours="$(VT_FLAVOURS)" -rd empty_cells="$(GDS_EMPTY_CELLS)" \
		> $(REVISION_LOGS)/$(REVISION_STAGE)_gds.log 2>&1 \
		|| { tail -n 40 $(REVISION_LOGS)/$(REVISION_STAGE)_gds.log; echo "$(REVISION_STAGE).gds: FAILED"; exit 1; }
	@test -s $@ && echo "$(REVISION_STAGE).gds: wrote $@"

revision-eco: $(REVISION_FINAL).odb
revision-gds: $(REVISION_FINAL).gds

revision-views: revision-gds
	@$(REVISION_MAKE) views

# The changed layout's pins in its LEF, byte for byte against the base
# layout's abstract
revision-lef-pins:
	@$(MAKE) --no-print-directory abstract
	@for lef in $(REVISION_BASE)/views/$(DESIGN).lef $(REVISION_BUILD)/views/$(DESIGN).lef; do \
		test -s $$lef || { echo "revision-lef-pins: cannot run without $$lef"; exit 1; }; \
	done
	@python3 scripts/lef_pins.py $(REVISION_BASE)/views/$(DESIGN).lef $(REVISION_BUILD)/views/$(DESIGN).lef

# Any own check on the changed layout, for the faults of its configuration
revision-own-%:
	@$(REVISION_MAKE) $*
