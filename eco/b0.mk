# B0 ECO
# Hold and slew repair for the B0 stepping on A0's final database, which is the one A0 signs off and
# streams to GDS. The final stage adds no metal fill, so its wires are those of 5_route.odb. Each mode
# gets a round of its own (eco/b0.tcl), because OpenROAD's multi-mode scenes timed no path of this
# database and stopped in hold repair. The func round routes every signal net again; the shift round
# routes the nets it changed and keeps every other wire; each writes its extracted wires for the
# next. eco/b0_post.tcl, once a mode, repairs slew
# again on the routed wires and routes the nets it changes; eco/b0_setup.tcl, in func mode, takes
# the ECO's own buffers off the paths that miss setup and sizes cells up there, and routes the nets
# it changes; eco/b0_choose.tcl then chooses in func mode the threshold-flavour swaps that setup and
# slew still need, and eco/b0_swap.tcl sets them in a session of its own, which keeps the wires.
# In a stage of its own, eco/b0_slew.tcl then repairs, in three sessions (func, shift, func), the slew that the extracted
# wires still put over the limit, by buffers and resizing, and routes the nets it changes; the last
# session stops the ECO with an error, and B0 writes no result, while any pin is over the limit in
# either mode at either of the ECO's corners. B0 builds in a work folder of its own, and A0's
# results stay as they are.
B0_BUILD   = $(BUILD)/b0
B0_RESULTS = $(B0_BUILD)/results/asap7/douro_iommu/base
B0_OBJECTS = $(B0_BUILD)/objects/asap7/douro_iommu/base
B0_ORFS    = $$ORFS_MAKE WORK_HOME=$(B0_BUILD) B0_START=$(RESULTS)/6_final.odb \
             B0_SDC=$(CURDIR)/flow/sdc/douro_iommu_b0.sdc
B0_ROUND   = $(B0_ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/b0.tcl
B0_POST    = $(B0_ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/b0_post.tcl
B0_SETUP   = $(B0_ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/b0_setup.tcl
B0_SLEW    = $(B0_ORFS) $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/b0_slew.tcl

# A0's own final stage record stands for its database, so B0 runs again whenever A0 changes. The
# stage's command carries every setting of this file that it uses.
B0_INPUTS = eco/b0.tcl eco/b0_procs.tcl eco/b0_post.tcl eco/b0_setup.tcl eco/b0_choose.tcl eco/b0_swap.tcl flow/sdc/douro_iommu_b0.sdc flow/sdc/douro_iommu.sdc $(BUILD)/hash/final

.PHONY: b0 b0_slew b0-gds b0-signoff test-b0-slew-stop

b0: final
	$(STAGE) b0 "$(B0_INPUTS)" $(B0_RESULTS)/b0_swapped.odb \
		"$(B0_ROUND) RUN_LOG_NAME_STEM=b0_1_func B0_MODE=func B0_ROUTE=all B0_INPUT=$(RESULTS)/6_final.odb \
		   B0_SPEF=$(RESULTS)/6_final.spef B0_OUTPUT=b0_1_func.odb B0_OUTPUT_SPEF=$(B0_OBJECTS)/b0_1_func.spef && \
		 $(B0_ROUND) RUN_LOG_NAME_STEM=b0_2_shift B0_MODE=shift B0_ROUTE=touched B0_INPUT=$(B0_RESULTS)/b0_1_func.odb \
		   B0_SPEF=$(B0_OBJECTS)/b0_1_func.spef B0_OUTPUT=b0_routed.odb B0_OUTPUT_SPEF=$(B0_OBJECTS)/b0_routed.spef && \
		 $(B0_POST) RUN_LOG_NAME_STEM=b0_3_post_func B0_MODE=func \
		   B0_INPUT=$(B0_RESULTS)/b0_routed.odb B0_SPEF=$(B0_OBJECTS)/b0_routed.spef \
		   B0_OUTPUT=b0_post_func.odb B0_OUTPUT_SPEF=$(B0_OBJECTS)/b0_post_func.spef && \
		 $(B0_POST) RUN_LOG_NAME_STEM=b0_4_post_shift B0_MODE=shift \
		   B0_INPUT=$(B0_RESULTS)/b0_post_func.odb B0_SPEF=$(B0_OBJECTS)/b0_post_func.spef \
		   B0_OUTPUT=b0_post.odb B0_OUTPUT_SPEF=$(B0_OBJECTS)/b0_post.spef && \
		 $(B0_SETUP) RUN_LOG_NAME_STEM=b0_5_setup B0_MODE=func \
		   B0_INPUT=$(B0_RESULTS)/b0_post.odb B0_SPEF=$(B0_OBJECTS)/b0_post.spef \
		   B0_OUTPUT=b0_setup.odb B0_OUTPUT_SPEF=$(B0_OBJECTS)/b0_setup.spef && \
		 $(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b0_choose.tcl RUN_LOG_NAME_STEM=b0_6_choose B0_MODE=func \
		   B0_INPUT=$(B0_RESULTS)/b0_setup.odb B0_SPEF=$(B0_OBJECTS)/b0_setup.spef && \
		 $(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b0_swap.tcl RUN_LOG_NAME_STEM=b0_7_swap B0_MODE=func \
		   B0_INPUT=$(B0_RESULTS)/b0_setup.odb B0_SPEF=$(B0_OBJECTS)/b0_setup.spef B0_OUTPUT=b0_swapped.odb"

# LAST SLEW REPAIR
# A stage of its own, so that a change to it starts from the swap step's result.
B0_SLEW_INPUTS = eco/b0_slew.tcl eco/b0_procs.tcl flow/sdc/douro_iommu_b0.sdc flow/sdc/douro_iommu.sdc $(BUILD)/hash/b0

b0_slew: b0
	$(STAGE) b0_slew "$(B0_SLEW_INPUTS)" $(B0_RESULTS)/6_final.odb \
		"$(B0_SLEW) RUN_LOG_NAME_STEM=b0_8_slew_func B0_MODE=func \
		   B0_INPUT=$(B0_RESULTS)/b0_swapped.odb B0_SPEF=$(B0_OBJECTS)/b0_setup.spef \
		   B0_OUTPUT=b0_slew_func.odb B0_OUTPUT_SPEF=$(B0_OBJECTS)/b0_slew_func.spef && \
		 $(B0_SLEW) RUN_LOG_NAME_STEM=b0_9_slew_shift B0_MODE=shift \
		   B0_INPUT=$(B0_RESULTS)/b0_slew_func.odb B0_SPEF=$(B0_OBJECTS)/b0_slew_func.spef \
		   B0_OUTPUT=b0_slew_shift.odb B0_OUTPUT_SPEF=$(B0_OBJECTS)/b0_slew_shift.spef && \
		 $(B0_SLEW) RUN_LOG_NAME_STEM=b0_10_slew_last B0_MODE=func B0_SLEW_LAST=1 \
		   B0_INPUT=$(B0_RESULTS)/b0_slew_shift.odb B0_SPEF=$(B0_OBJECTS)/b0_slew_shift.spef \
		   B0_OUTPUT=6_1_fill.odb B0_OUTPUT_SPEF=$(B0_OBJECTS)/b0_slew.spef && \
		 cp $(B0_RESULTS)/b0_func.sdc $(B0_RESULTS)/6_1_fill.sdc && \
		 cp $(B0_RESULTS)/b0_func.sdc $(B0_RESULTS)/6_final.sdc && \
		 $(B0_ORFS) do-6_report"

b0-gds: b0_slew
	$(STAGE) b0-gds "$(BUILD)/hash/b0_slew" $(B0_RESULTS)/6_final.gds \
		"$(B0_ORFS) do-gds"

# The last slew session must stop on a transition limit that no repair can meet, with its error,
# and write no result (tests/cases/b0_slew_unmet.sdc, on the swap step's result).
B0_SLEW_TEST = $(BUILD)/b0_slew_test

test-b0-slew-stop: b0
	rm -rf $(B0_SLEW_TEST)
	mkdir -p $(B0_SLEW_TEST)/results/asap7/douro_iommu/base
	scripts/expect_fail.sh "B0: [0-9]+ pin and corner pairs over the slew limit after the last slew repair" \
		$(ORFS_MAKE) WORK_HOME=$(B0_SLEW_TEST) B0_START=$(RESULTS)/6_final.odb \
		B0_SDC=$(CURDIR)/tests/cases/b0_slew_unmet.sdc $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/b0_slew.tcl \
		RUN_LOG_NAME_STEM=b0_slew_unmet B0_MODE=func B0_SLEW_LAST=1 \
		B0_INPUT=$(B0_RESULTS)/b0_swapped.odb B0_SPEF=$(B0_OBJECTS)/b0_setup.spef \
		B0_OUTPUT=6_1_fill.odb B0_OUTPUT_SPEF=$(B0_SLEW_TEST)/b0_slew.spef
	test ! -e $(B0_SLEW_TEST)/results/asap7/douro_iommu/base/6_1_fill.odb

# SIGN-OFF
# The command with B0's configuration, then the project's scripts on B0's database and netlist with
# B0's constraints: the scope of the change against A0, scan shift, and the targets and clock slew
# that the command doesn't measure. The four-state simulation and the reset check read the RTL,
# which B0 shares with A0, so they run in A0's sign-off only. The logs go beside the command's
# folder, as A0's do.
B0_SIGNOFF_OUT = $(BUILD)/signoff/douro_iommu_b0

b0-signoff: b0-gds
	@failed=0; logs=$(B0_SIGNOFF_OUT)_checks; rm -rf $$logs; mkdir -p $$logs; \
	logged() { log=$$logs/$$1.log; shift; "$$@" > $$log 2>&1; status=$$?; cat $$log; return $$status; }; \
	signoff run signoff/douro_iommu_b0.toml -j $(SIGNOFF_JOBS) --out $(B0_SIGNOFF_OUT) || failed=1; \
	logged b0_scope checks/b0_scope.sh $(RESULTS)/6_final.odb $(B0_RESULTS)/6_final.odb || failed=1; \
	logged scan_shift env SCAN_SHIFT_WORK=$$logs/scan_shift checks/scan_shift/run.sh $(B0_RESULTS)/6_final.v || failed=1; \
	logged timing_targets env TARGETS_SDC=$(CURDIR)/flow/sdc/douro_iommu_b0.sdc TARGETS_HOLD_PCT=8 \
	  TARGETS_HOLD_NAMES='(^|/)(hold|eco_hold_|b0_hold_)[0-9]+$$' \
	  checks/timing_targets.sh $(B0_RESULTS)/6_final.odb $(B0_SIGNOFF_OUT)/parasitics/SS.spef || failed=1; \
	logged clock_slew env CLOCK_SLEW_SDC=$(CURDIR)/flow/sdc/douro_iommu_b0.sdc \
	  checks/clock_slew.sh $(B0_RESULTS)/6_final.odb $(B0_SIGNOFF_OUT)/parasitics $$logs/clock_slew || failed=1; \
	exit $$failed
