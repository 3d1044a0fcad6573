# REVISION against the release setting

REVISION_LOGS = $(1)/logs
REVISION_UNIT := tests/unit/dprx_regs_tb.sv
REVISION_BENCH := tb/dprx_tb.sv $(BENCH_SOURCES)
REVISION_NO_SETTING := BENCH FAIL: no +revision=HEX release setting
REVISION_UNIT_NO_SETTING := [regs] FAIL: no +revision=HEX release setting

# Give a recipe revision_runner FOLDER, then revision_case NAME EXPECT
# MESSAGE TOP SOURCES LIBRARY OPTIONS PATTERN for each run and
# revision_total TARGET at the end. A run passes as run_sim judges it. A case
# holds when the run ends as EXPECT (pass or fail) and its log holds MESSAGE.
define revision_runner
start=$$(date +%s); held=0; missed=0; \
revision_case() { \
	local name=$$1 expect=$$2 message=$$3 top=$$4 sources=$$5 library=$$6 options=$$7 pattern=$$8; \
	local log=$(call REVISION_LOGS,$(1))/$$name.log result=FAIL begin=$$(date +%s%N) verdict=""; \
	rm -f $$log; \
	if $(call SIM_RUN,$$top,$$sources $$library,$$options) > $$log 2>&1 && grep -q -E "$$pattern" $$log \
		&& ! grep -q -E '\b(FAIL|ERROR)\b' $$log; then result=PASS; fi; \
	if [ ! -s $$log ]; then \
		verdict="no log in $$log"; \
	elif [ $$expect = fail ] && [ $$result = PASS ]; then \
		verdict="passed, a failure was expected"; \
	elif [ $$expect = pass ] && [ $$result = FAIL ]; then \
		verdict="failed, a pass was expected"; \
	elif ! grep -q -F -- "$$message" $$log; then \
		verdict="$$result without \"$$message\""; \
	fi; \
	if [ -z "$$verdict" ]; then \
		held=$$((held + 1)); \
		echo "$$name: $$result as expected in $$(( ($$(date +%s%N) - begin) / 1000000 )) ms, \"$$message\" seen"; \
	else \
		missed=$$((missed + 1)); \
		echo "$$name: MISSED, $$verdict"; \
		tail -n 8 $$log 2>/dev/null | sed 's/^/    /'; echo "    log in $$log"; \
	fi; \
}
endef

define revision_total
echo "$(1): $$((held + missed)) cases in $$(( $$(date +%s) - start )) s"; \
echo "$$held passed, $$missed failed"; \
[ $$missed -eq 0 ] && [ $$held -gt 0 ]
endef

# Failing cases: the register tests on RTL whose REVISION_VALUE is one bit
# off, and the tests without the release setting. The bad RTL is a patched
# copy of rtl/ in a build folder of its own.
REVISION_FAULT_DIR := $(dir $(BUILD))revision_faults
REVISION_FAULT_PATCH := tests/faults/revision_constant_bit.patch
REVISION_FAULT_MODELS = $(call SIM_LIBRARY,$(addprefix $(REVISION_FAULT_DIR)/rtl/,$(notdir $(RTL_FILES))) \
	$(MACRO_MODELS) $(CELL_MODELS))
REVISION_FAULT_READ := register 0x0048 reads 0x00000104, expected 0x$(RELEASE_REVISION)
REVISION_FAULT_UNIT_READ := 0x0048 read 0x00000104, expected 0x$(RELEASE_REVISION)

.PHONY: revision-faults
revision-faults:
	@test -s $(REVISION_FAULT_PATCH) || { echo "revision-faults: cannot run without $(REVISION_FAULT_PATCH)"; exit 1; }
	@rm -rf $(REVISION_FAULT_DIR)
	@mkdir -p $(call REVISION_LOGS,$(REVISION_FAULT_DIR))
	@cp -r rtl $(REVISION_FAULT_DIR)/rtl
	@patch -p1 -d $(REVISION_FAULT_DIR) --no-backup-if-mismatch < $(REVISION_FAULT_PATCH) > $(REVISION_FAULT_DIR)/patch.log 2>&1 \
		|| { sed 's/^/    /' $(REVISION_FAULT_DIR)/patch.log; echo "revision-faults: FAIL, $(REVISION_FAULT_PATCH) does not apply"; exit 1; }
	@! cmp -s rtl/dprx_regs.v $(REVISION_FAULT_DIR)/rtl/dprx_regs.v \
		|| { echo "revision-faults: FAIL, $(REVISION_FAULT_PATCH) left rtl/dprx_regs.v as it is"; exit 1; }
	@echo "revision-faults: $(REVISION_FAULT_PATCH) applied to a copy of rtl/ in $(REVISION_FAULT_DIR), logs in $(call REVISION_LOGS,$(REVISION_FAULT_DIR))"
	@$(call revision_runner,$(REVISION_FAULT_DIR)); \
	revision_case a_bench_regs_bad_constant fail "$(REVISION_FAULT_READ)" dprx_tb "$(REVISION_BENCH)" \
		"$(REVISION_FAULT_MODELS)" "+test=regs $(RELEASE_PLUSARGS)" '^BENCH PASS$$'; \
	revision_case b_unit_bad_constant fail "$(REVISION_FAULT_UNIT_READ)" dprx_regs_tb "$(REVISION_UNIT)" \
		"$(REVISION_FAULT_MODELS)" "$(RELEASE_PLUSARGS)" '^\[regs\] PASS: '; \
	revision_case c_bench_regs_no_setting fail "$(REVISION_NO_SETTING)" dprx_tb "$(REVISION_BENCH)" \
		"$(SIM_MODELS)" "+test=regs" '^BENCH PASS$$'; \
	revision_case c_bench_workload_no_setting fail "$(REVISION_NO_SETTING)" dprx_tb "$(REVISION_BENCH)" \
		"$(SIM_MODELS)" "+test=workload" '^BENCH PASS$$'; \
	revision_case d_unit_no_setting fail "$(REVISION_UNIT_NO_SETTING)" dprx_regs_tb "$(REVISION_UNIT)" \
		"$(SIM_MODELS)" "" '^\[regs\] PASS: '; \
	$(call revision_total,revision-faults)

# Roll-in against release 1.4: its bench, harness, register unit test and
# model from its commit with its own REVISION patch, on this checkout's RTL
# and macro models. Release 1.4's tests expect 0x0104, so they must pass with
# REVISION_VALUE set to 0x0104 through a configuration, and fail without it.
# They read their vectors from tests/cases at the root, so every vector file
# there must equal the commit's, both ways.
ROLLIN_DIR := $(dir $(BUILD))rollin
ROLLIN_COMMIT = $(RELEASE_1_4_COMMIT)
ROLLIN_PATCH := eco/revision/tb.patch
ROLLIN_FILES := tb tests/unit/dprx_regs_tb.sv model tests/cases $(ROLLIN_PATCH)
ROLLIN_BENCH := $(addprefix $(ROLLIN_DIR)/,tb/dprx_tb.sv tb/dprx_tb_harness.sv)
ROLLIN_UNIT := $(ROLLIN_DIR)/tests/unit/dprx_regs_tb.sv
ROLLIN_READ := register 0x0048 reads 0x$(RELEASE_REVISION), expected 0x00000104
ROLLIN_UNIT_READ := 0x0048 read 0x$(RELEASE_REVISION), expected 0x00000104

.PHONY: rollin-test
rollin-test:
	@rm -rf $(ROLLIN_DIR)
	@mkdir -p $(call REVISION_LOGS,$(ROLLIN_DIR))
	@git archive $(ROLLIN_COMMIT) $(ROLLIN_FILES) | tar -x -C $(ROLLIN_DIR) \
		|| { echo "rollin-test: FAIL, cannot read $(ROLLIN_FILES) of commit $(ROLLIN_COMMIT)"; exit 1; }
	@patch -p1 -d $(ROLLIN_DIR) --no-backup-if-mismatch < $(ROLLIN_DIR)/$(ROLLIN_PATCH) > $(ROLLIN_DIR)/patch.log 2>&1 \
		|| { sed 's/^/    /' $(ROLLIN_DIR)/patch.log; echo "rollin-test: FAIL, release 1.4's $(ROLLIN_PATCH) does not apply"; exit 1; }
	@echo "rollin-test: release 1.4 ($(ROLLIN_COMMIT)) in $(ROLLIN_DIR), patched with its $(ROLLIN_PATCH):" \
		$$(sed -n 's/^patching file //p' $(ROLLIN_DIR)/patch.log)
	@differ=0; \
	theirs=$$(cd $(ROLLIN_DIR) && find tests/cases -name '*.hex' | sort); ours=$$(find tests/cases -name '*.hex' | sort); \
	if [ -z "$$theirs" ] || [ "$$theirs" != "$$ours" ]; then \
		echo "rollin-test: FAIL, the vector files differ:"; diff <(echo "$$theirs") <(echo "$$ours") | sed 's/^/    /'; exit 1; \
	fi; \
	for file in $$theirs; do \
		cmp -s $(ROLLIN_DIR)/$$file $$file || { echo "rollin-test: $$file differs from release 1.4's"; differ=1; }; \
	done; \
	[ $$differ -eq 0 ] || { echo "rollin-test: FAIL, release 1.4's bench would read other vectors from the root"; exit 1; }; \
	echo "rollin-test: the $$(wc -w <<< "$$theirs") vector files in tests/cases equal release 1.4's"
	@$(call revision_runner,$(ROLLIN_DIR)); \
	revision_case rollin_bench_regs pass "BENCH PASS" rollin_bench "tests/revision/rollin_bench.sv $(ROLLIN_BENCH)" \
		"$(SIM_MODELS)" "+test=regs" '^BENCH PASS$$'; \
	revision_case rollin_unit pass "[regs] PASS: " rollin_unit "tests/revision/rollin_unit.sv $(ROLLIN_UNIT)" \
		"$(SIM_MODELS)" "" '^\[regs\] PASS: '; \
	revision_case rollin_bench_regs_control fail "$(ROLLIN_READ)" dprx_tb "$(ROLLIN_BENCH)" \
		"$(SIM_MODELS)" "+test=regs" '^BENCH PASS$$'; \
	revision_case rollin_unit_control fail "$(ROLLIN_UNIT_READ)" dprx_regs_tb "$(ROLLIN_UNIT)" \
		"$(SIM_MODELS)" "" '^\[regs\] PASS: '; \
	$(call revision_total,rollin-test)
