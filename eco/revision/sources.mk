# Patched copy of the sources for the REVISION register

REVISION_DIR := build/revision
REVISION_RTL_PATCH ?= eco/revision/rtl.patch
REVISION_TB_PATCH ?= eco/revision/tb.patch
REVISION_PATCHES = $(REVISION_RTL_PATCH) $(REVISION_TB_PATCH)
REVISION_ADDRESS := 0x0048

.PHONY: revision-sources revision-unit revision-bench revision-cross

# Copy the tracked files from the working tree, check both patches on the
# copy, then apply them. The copy's own build folder is kept. A patch that
# does not apply leaves no copy behind, so that no later run takes the
# unpatched sources for the patched ones.
revision-sources:
	@for patch in $(REVISION_PATCHES); do \
		test -s $$patch || { echo "revision-sources: cannot run without $$patch"; exit 1; }; \
	done
	@mkdir -p $(REVISION_DIR)/build
	@find $(REVISION_DIR)/ -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@echo "revision-sources: copying $$(git ls-files | wc -l) tracked files to $(REVISION_DIR)"
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(REVISION_DIR)
	@clear_copy() { find $(REVISION_DIR)/ -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; }; \
	for patch in $(abspath $(REVISION_PATCHES)); do \
		if ! (cd $(REVISION_DIR) && git apply --check $$patch) > $(REVISION_DIR)/build/apply.log 2>&1; then \
			sed 's/^/    /' $(REVISION_DIR)/build/apply.log; \
			echo "revision-sources: FAIL, $$patch does not apply cleanly, copy removed"; \
			clear_copy; exit 1; \
		fi; \
		echo "revision-sources: $$(basename $$patch) applies cleanly, $$(cd $(REVISION_DIR) && git apply --numstat $$patch | wc -l) files"; \
	done; \
	for patch in $(abspath $(REVISION_PATCHES)); do \
		(cd $(REVISION_DIR) && git apply $$patch) || { echo "revision-sources: FAIL applying $$patch"; clear_copy; exit 1; }; \
	done
	@echo "revision-sources: patched $$(cd $(REVISION_DIR) && cat $(abspath $(REVISION_PATCHES)) | git apply --numstat | awk '{print $$3}' | xargs)"
	@python3 eco/revision/design_json.py --design design.json --prefix $(REVISION_DIR) --out $(REVISION_DIR)/design.json

# Unit tests and the top-level bench, each in the copy with its own build folder
revision-unit: revision-sources
	@echo "revision-unit: unit tests on the patched sources in $(REVISION_DIR)"
	@$(MAKE) -C $(REVISION_DIR) --no-print-directory unit BUILD=build/$(DESIGN)

revision-bench: revision-sources
	@echo "revision-bench: top-level bench on the patched sources in $(REVISION_DIR)"
	@$(MAKE) -C $(REVISION_DIR) --no-print-directory bench BUILD=build/$(DESIGN)

# Register tests of each side on the RTL of the other, and the patched tests
# on the patched RTL. Every run reads the bench's vectors from the root, and
# they equal the copy's.
REVISION_CROSS_DIR := $(REVISION_DIR)/build/cross
REVISION_PATCHED_RTL := $(call SIM_LIBRARY,$(addprefix $(REVISION_DIR)/rtl/,$(notdir $(RTL_FILES))) \
	$(addprefix $(REVISION_DIR)/,$(MACRO_MODELS)) $(CELL_MODELS))
REVISION_UNIT := tests/unit/dprx_regs_tb.sv
REVISION_BENCH := tb/dprx_tb.sv $(BENCH_SOURCES)

# Give a recipe revision_case NAME TOP SOURCES LIBRARY OPTIONS PATTERN KIND EXPECT TITLE
define revision_case
passed=0; failed=0; \
{ $(call run_sim,$(1),$(2),$(3),$(4),$(5),$(6)); } > $(SIM_LOGS)/$(1).result; \
if python3 eco/revision/cross_verdict.py --log $(SIM_LOGS)/$(1).log --kind $(7) --run $$result --expect $(8) \
	--address $(REVISION_ADDRESS) --title "$(9)"; then held=$$((held + 1)); else missed=$$((missed + 1)); fi
endef

revision-cross: SIM_LOGS := $(REVISION_CROSS_DIR)
revision-cross: revision-sources
	@mkdir -p $(SIM_LOGS)
	@echo "revision-cross: register tests across the patched and unpatched sources, logs in $(SIM_LOGS)"
	@start=$$(date +%s); held=0; missed=0; \
	$(call revision_case,cross_a_unit,dprx_regs_tb,$(addprefix $(REVISION_DIR)/,$(REVISION_UNIT)),$(SIM_MODELS),,.,unit,fail,(a) patched unit test on the unpatched RTL); \
	$(call revision_case,cross_a_bench,dprx_tb,$(addprefix $(REVISION_DIR)/,$(REVISION_BENCH)),$(SIM_MODELS),+test=regs,^BENCH PASS$$,bench,fail,(a) patched bench regs on the unpatched RTL); \
	$(call revision_case,cross_b_unit,dprx_regs_tb,$(addprefix $(REVISION_DIR)/,$(REVISION_UNIT)),$(REVISION_PATCHED_RTL),,.,unit,pass,(b) patched unit test on the patched RTL); \
	$(call revision_case,cross_b_bench,dprx_tb,$(addprefix $(REVISION_DIR)/,$(REVISION_BENCH)),$(REVISION_PATCHED_RTL),+test=regs,^BENCH PASS$$,bench,pass,(b) patched bench regs on the patched RTL); \
	$(call revision_case,cross_c_bench,dprx_tb,$(REVISION_BENCH),$(REVISION_PATCHED_RTL),+test=regs,^BENCH PASS$$,bench,fail,(c) locked bench regs on the patched RTL); \
	$(call revision_case,cross_c_unit,dprx_regs_tb,$(REVISION_UNIT),$(REVISION_PATCHED_RTL),,.,unit,fail,(c) unpatched unit test on the patched RTL); \
	echo "revision-cross: $$((held + missed)) cases in $$(( $$(date +%s) - start )) s"; \
	echo "$$held passed, $$missed failed"; \
	[ $$missed -eq 0 ] && [ $$held -eq 6 ]
