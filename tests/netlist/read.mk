# REVISION register read on the final netlist


REVISION_READ_DIR = $(BUILD)/revision_read
REVISION_READ_STAGE = $(FINAL_STAGE)
REVISION_READ_MODELS = $(patsubst $(SWITCH_DIR)/%,$(REVISION_READ_DIR)/%,$(SWITCH_MODELS))
REVISION_READ_SOURCES = tests/netlist/dprx_revision_read_tb.sv $(BENCH_SOURCES) $(FINAL).v
REVISION_READ_OPTIONS = \
	$(call SIM_SDF,dprx_revision_read_tb.dut,$(REVISION_READ_DIR)/$(REVISION_READ_STAGE)_$$corner.sdf,$(basename $(notdir $(MACRO_MODELS)))) \
	$(call SIM_TIMING_CHECKS,$(REVISION_READ_DIR)/timing_checks_$$corner.txt)
REVISION_READ_SUMMARY = grep -E ' reads 0x|acknowledged|ERROR|revision_read: ' $(SIM_LOGS)/$(1).log | head -n 16 | sed 's/^/    /'

# The SDF writer loads the stage FINAL_STAGE from the build folder, so the
# final layout must lie in BUILD, and the writer's log must name that stage
define revision_read_stage
	@grep -q -x 'Loaded $(REVISION_READ_STAGE)' $(LOGS)/write_sdf.log \
		|| { echo "revision-read-netlist: FAIL, $(LOGS)/write_sdf.log does not show $(REVISION_READ_STAGE) loaded"; \
			grep '^Loaded ' $(LOGS)/write_sdf.log | sed 's/^/    /'; exit 1; }
endef

# Synchronizers between the block's own clock domains. Their first flops
# sample data from another domain at any phase, so a setup or hold violation
# there is the event they exist for and is reported without failing the run.
# The register request and time_gray synchronizers stay counted, because the
# testbench holds time_gray still and moves reg_req half a core cycle away
# from the sampling edge.
REVISION_READ_CROSSINGS := u_link.u_fifo.u_core_flags u_link.u_fifo.u_link_flags u_link.u_fifo.u_read_pointer \
	u_link.u_fifo.u_write_pointer u_link_rate_sync u_output.u_egress.u_read.u_core_sync \
	u_output.u_egress.u_write.u_mac_sync u_regs.u_clock_status u_regs.u_deskew_error.u_sync \
	u_regs.u_link_status u_regs.u_overflow.u_sync
REVISION_READ_FIRST_FLOPS = $(addprefix dprx_revision_read_tb.dut.,$(addsuffix .stage1,$(REVISION_READ_CROSSINGS)))

# Sort a timing check list. Print the first violations of each kind, then a
# line with the header flag and the counts: counted, synchronizer, unparsed.
define revision_read_violations
awk -F '\t' -v first="$(REVISION_READ_FIRST_FLOPS)" ' \
	BEGIN {split(first, names, " "); for (i in names) crossing[names[i]] = 1} \
	NR == 1 {header = ($$1 == "t" && $$2 == "instance"); next} \
	NF != 8 {unparsed++; next} \
	{flop = $$2; sub(/(\[[0-9]+\])?\$$_DFF_P_$$/, "", flop)} \
	(flop in crossing) && ($$4 == "$$setup" || $$4 == "$$hold") {if (++synchronizer <= 4) print "    not counted: " $$0; next} \
	{if (++counted <= 4) print "    " $$0} \
	END {print header + 0, counted + 0, synchronizer + 0, unparsed + 0}' $(1)
endef

# Delays of the final layout at SS for setup and at FF for hold. A run passes
# with its pass line and no counted timing check violation, and a missing
# list, or one without its header line, counts as a failure.
.PHONY: revision-read-netlist
revision-read-netlist:
	@for file in $(FINAL).v $(FINAL).odb $(FINAL).spef; do \
		test -s $$file || { echo "revision-read-netlist: cannot run without $$file"; exit 1; }; \
	done
	@test "$(abspath $(dir $(FINAL)))" = "$(abspath $(BUILD))" \
		|| { echo "revision-read-netlist: $(FINAL) is not in the build folder $(BUILD)"; exit 1; }
	@echo "revision-read-netlist: $(FINAL).v, stage $(REVISION_READ_STAGE)"
	$(call netlist_delays,revision-read-netlist,$(FINAL).v,$(REVISION_READ_DIR),$(REVISION_READ_DIR)/$(REVISION_READ_STAGE)_SS.sdf,SS)
	$(revision_read_stage)
	$(call netlist_delays,revision-read-netlist,$(FINAL).v,$(REVISION_READ_DIR),$(REVISION_READ_DIR)/$(REVISION_READ_STAGE)_FF.sdf,FF)
	$(revision_read_stage)
	@start=$$(date +%s); passed=0; failed=0; \
	for corner in SS FF; do \
		name=revision_read_netlist_$$corner; \
		checks=$(REVISION_READ_DIR)/timing_checks_$$corner.txt; \
		rm -f $$checks; \
		echo "$$name: running, log in $(SIM_LOGS)/$$name.log"; \
		$(call run_sim,$$name,dprx_revision_read_tb,$(REVISION_READ_SOURCES),$(call SIM_LIBRARY,$(REVISION_READ_MODELS) $(MACRO_MODELS)),$(REVISION_READ_OPTIONS),^BENCH PASS$$); \
		$(call REVISION_READ_SUMMARY,$$name); \
		verdict=""; sorted=""; \
		if [ ! -f $$checks ]; then \
			verdict="the simulator wrote no $$checks"; \
		else \
			sorted=$$($(call revision_read_violations,$$checks)); \
			read header counted synchronizer unparsed <<< "$$(tail -n 1 <<< "$$sorted")"; \
			if [ "$$header" != 1 ]; then \
				verdict="$$checks has no header line"; \
			elif [ $$unparsed -gt 0 ]; then \
				verdict="$$unparsed unparsed lines in $$checks"; \
			elif [ $$counted -gt 0 ]; then \
				verdict="$$counted timing check violations, list in $$checks"; \
			elif [ $$synchronizer -gt 0 ]; then \
				echo "$$name: no timing check violation but $$synchronizer at the first flops of crossing synchronizers, list in $$checks"; \
			else \
				echo "$$name: no timing check violation"; \
			fi; \
		fi; \
		if [ -n "$$verdict" ]; then \
			echo "$$name: FAIL, $$verdict"; \
			if [ $$result = PASS ]; then passed=$$((passed - 1)); failed=$$((failed + 1)); fi; \
		fi; \
		if [ -n "$$sorted" ]; then head -n -1 <<< "$$sorted"; fi; \
	done; \
	$(call sim_total,revision-read-netlist)
