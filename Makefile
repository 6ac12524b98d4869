FLOW_HOME     ?= /opt/orfs/flow
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
BUILD         ?= $(CURDIR)/build
NUM_CORES      = 8

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# -j1: each stage names several of the flow's targets in order, and under make signoff's -j 2 the
# jobserver would otherwise run them side by side (synthesis read its first step's output before
# it was written).
export ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'
export RESULTS = $(BUILD)/results/asap7/douro_iommu/base
REPORTS = $(BUILD)/reports/asap7/douro_iommu/base
STAGE   = $(CURDIR)/scripts/stage.sh $(BUILD)

# STAGE INPUTS
SYNTH_INPUTS        = $(wildcard rtl/*.v) flow/synth.mk flow/synth.tcl
FLOORPLAN_INPUTS    = $(DESIGN_CONFIG) flow/sdc/douro_iommu.sdc flow/macros.tcl flow/scan_replace.tcl flow/pdn.tcl flow/ir_estimate.tcl flow/power_sources.tcl
GLOBAL_PLACE_INPUTS = flow/scan_stitch.tcl flow/pins.tcl
PLACE_INPUTS        = flow/report_place.tcl
CTS_INPUTS          = flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_balance.tcl
GRT_INPUTS          = flow/grt_pre.tcl flow/grt_post.tcl
ECO_INPUTS          = flow/eco.tcl flow/eco_route.tcl flow/eco_choose.tcl flow/eco_swap.tcl
FINAL_INPUTS        = flow/final_pre.tcl

.PHONY: all synth floorplan global_place place cts grt route eco eco_hold eco_setup final gds signoff a0-signoff power-sources ci-place ci-early check-floorplan test-check-floorplan test-ci-checks image clean

all: gds

# FLOW STAGES
synth:
	$(STAGE) synth "$(SYNTH_INPUTS)" $(RESULTS)/1_2_yosys.v \
		"$$ORFS_MAKE do-yosys-canonicalize do-yosys"
	scripts/synth_cells.sh $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt

# The constraints join at the floorplan, so a change to them does not rerun synthesis.
floorplan: synth
	$(STAGE) floorplan "$(FLOORPLAN_INPUTS)" $(RESULTS)/2_floorplan.odb \
		"cp flow/sdc/douro_iommu.sdc $(RESULTS)/1_2_yosys.sdc && $$ORFS_MAKE do-1_synth do-floorplan"

global_place: floorplan
	$(STAGE) global_place "$(GLOBAL_PLACE_INPUTS)" $(RESULTS)/3_3_place_gp.odb \
		"$$ORFS_MAKE do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

place: global_place
	$(STAGE) place "$(PLACE_INPUTS)" $(RESULTS)/3_place.odb \
		"$$ORFS_MAKE do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"
	$(MAKE) check-floorplan PLACED=$(RESULTS)/3_place.odb CHECK_ARGS=--cells

cts: place
	$(STAGE) cts "$(CTS_INPUTS)" $(RESULTS)/4_cts.odb \
		"$$ORFS_MAKE do-4_1_cts do-4_cts"

# Slew, setup and hold are repaired on the global routes by a hook of this stage alone.
GRT_SETTINGS = POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_post.tcl

grt: cts
	$(STAGE) grt "$(GRT_INPUTS)" $(RESULTS)/5_1_grt.odb \
		"$$ORFS_MAKE $(GRT_SETTINGS) do-5_1_grt"

# The router alone runs at 14 threads, with nothing beside it.
ROUTE_SETTINGS = NUM_CORES=14

route: grt
	$(STAGE) route "" $(RESULTS)/5_3_fillcell.odb \
		"$$ORFS_MAKE $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route.sdc"

# Repair on the routed wires' parasitics (flow/eco.tcl); every net routed again from its guides in a
# session of its own, as in the route stage (flow/eco_route.tcl); threshold-flavour swaps chosen on
# the new wires (flow/eco_choose.tcl) and set by odb in a fresh session, which keeps the wires
# (flow/eco_swap.tcl). The result takes the place of the flow's 5_route.odb, and
# reports/5_4_eco_cells.csv records every cell it added, resized, moved or removed. ECO = 0 leaves it
# out, for a trial run only. Its router runs at 14 threads, as the route stage's.
ECO = 1

eco: route
ifeq ($(ECO),1)
	$(STAGE) eco "$(ECO_INPUTS)" $(RESULTS)/5_route.odb \
		"$$ORFS_MAKE $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		 $$ORFS_MAKE $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route && \
		 $$ORFS_MAKE run RUN_SCRIPT=$(CURDIR)/flow/eco_choose.tcl RUN_LOG_NAME_STEM=5_6_eco_choose && \
		 $$ORFS_MAKE run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_7_eco_swap"
else
	$(STAGE) eco "" $(RESULTS)/5_route.odb \
		"cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb"
endif

# CLOCK SLEW AND HOLD ON THE ROUTED ECO
# The ECO stage's clock split is one round, and its new drivers load the nets above them: in full-13
# its routed result read 80.8 ps at SS at eco_clksplit_20/A, against the SDC's 60 ps on clock paths.
# Up to three rounds of flow/eco_clock.tcl, each in a session of its own on the wires that the last
# one routed, therefore resize the drivers of clock nets with a pin over 55 ps at SS and move slow
# clock buffers towards their drivers, and route the nets they change. A round with nothing over
# 55 ps changes nothing. The clock changes and the ECO's split change the tree's arrivals after its
# hold repair has been judged (in full-13 the ECO's routed result read hold at -30.3 ps,
# l3_result[21]/SI), so B0's round script then runs with A0's constraints in func mode: slew and
# hold repair with the clock nets kept, and only the nets it changes routed again. A shift round
# after it in full-13 found nothing to repair (hold +5.1 ps at the fast corner, no slew violation)
# and then stopped in repair_design on a net without complete global routes (RSZ-0074), so shift
# mode is left to the sign-off's reading. The ECO's own result is kept as 5_4_eco_result.odb, so
# that this stage starts from it when only its own inputs change.
OBJECTS = $(BUILD)/objects/asap7/douro_iommu/base
ECO_HOLD_INPUTS = flow/eco_clock.tcl eco/b0.tcl eco/b0_procs.tcl flow/sdc/douro_iommu.sdc
ECO_CLOCK_ROUND = $$ORFS_MAKE $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl \
	ECO_PROCS=$(CURDIR)/eco/b0_procs.tcl ECO_CLOCK_SDC=$(CURDIR)/flow/sdc/douro_iommu.sdc \
	ECO_CLOCK_TARGET_PS=55 ECO_CLOCK_MOVE_UM=10
ECO_HOLD_ROUND = $$ORFS_MAKE $(ROUTE_SETTINGS) run RUN_SCRIPT=$(CURDIR)/eco/b0.tcl \
	B0_SDC=$(CURDIR)/flow/sdc/douro_iommu.sdc B0_ROUTE=touched

eco_hold: eco
	$(STAGE) eco_hold "$(ECO_HOLD_INPUTS)" $(RESULTS)/5_8_eco_hold_func.odb \
		"{ [ -f $(RESULTS)/5_4_eco_result.odb ] || cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_result.odb; } && \
		 $(ECO_CLOCK_ROUND) RUN_LOG_NAME_STEM=5_8_eco_clock_1 ECO_CLOCK_ROUND=1 \
		   ECO_CLOCK_INPUT=$(RESULTS)/5_4_eco_result.odb ECO_CLOCK_SPEF=$(OBJECTS)/5_4_eco_routed.spef \
		   ECO_CLOCK_OUTPUT=5_8_eco_clock_1.odb ECO_CLOCK_OUTPUT_SPEF=$(OBJECTS)/5_8_eco_clock_1.spef && \
		 $(ECO_CLOCK_ROUND) RUN_LOG_NAME_STEM=5_8_eco_clock_2 ECO_CLOCK_ROUND=2 \
		   ECO_CLOCK_INPUT=$(RESULTS)/5_8_eco_clock_1.odb ECO_CLOCK_SPEF=$(OBJECTS)/5_8_eco_clock_1.spef \
		   ECO_CLOCK_OUTPUT=5_8_eco_clock_2.odb ECO_CLOCK_OUTPUT_SPEF=$(OBJECTS)/5_8_eco_clock_2.spef && \
		 $(ECO_CLOCK_ROUND) RUN_LOG_NAME_STEM=5_8_eco_clock_3 ECO_CLOCK_ROUND=3 \
		   ECO_CLOCK_INPUT=$(RESULTS)/5_8_eco_clock_2.odb ECO_CLOCK_SPEF=$(OBJECTS)/5_8_eco_clock_2.spef \
		   ECO_CLOCK_OUTPUT=5_8_eco_clock_3.odb ECO_CLOCK_OUTPUT_SPEF=$(OBJECTS)/5_8_eco_clock_3.spef && \
		 $(ECO_HOLD_ROUND) RUN_LOG_NAME_STEM=5_8_eco_hold_func B0_MODE=func \
		   B0_INPUT=$(RESULTS)/5_8_eco_clock_3.odb B0_SPEF=$(OBJECTS)/5_8_eco_clock_3.spef \
		   B0_OUTPUT=5_8_eco_hold_func.odb B0_OUTPUT_SPEF=$(OBJECTS)/5_8_eco_hold_func.spef && \
		 cp $(RESULTS)/5_8_eco_hold_func.odb $(RESULTS)/5_route.odb"

# SETUP ON THE ROUTED HOLD RESULT
# The clock rounds move arrivals, and in run full-15 the slow corner's setup
# slack went from +3.8 to -13.6 ps in the first round; the hold round protects setup but does not
# repair it. B0's swap choice (eco/b0_choose.tcl) therefore runs with A0's constraints in func mode on
# the hold round's routed result and its extracted wires, and chooses threshold-flavour swaps until
# setup has a 12 ps margin; eco/b0_swap.tcl sets them in a session of its own, which keeps the wires.
# A result with the margin gets no swap. The swap list and the cell record keep B0's names.
ECO_SETUP_INPUTS = eco/b0_choose.tcl eco/b0_swap.tcl eco/b0_procs.tcl flow/sdc/douro_iommu.sdc
ECO_SETUP_ARGS = B0_MODE=func B0_SDC=$(CURDIR)/flow/sdc/douro_iommu.sdc \
	B0_INPUT=$(RESULTS)/5_8_eco_hold_func.odb B0_SPEF=$(OBJECTS)/5_8_eco_hold_func.spef

eco_setup: eco_hold
	$(STAGE) eco_setup "$(ECO_SETUP_INPUTS)" $(RESULTS)/5_9_eco_setup.odb \
		"$$ORFS_MAKE run RUN_SCRIPT=$(CURDIR)/eco/b0_choose.tcl RUN_LOG_NAME_STEM=5_9_eco_setup_choose $(ECO_SETUP_ARGS) && \
		 $$ORFS_MAKE run RUN_SCRIPT=$(CURDIR)/eco/b0_swap.tcl RUN_LOG_NAME_STEM=5_9_eco_setup_swap $(ECO_SETUP_ARGS) \
		   B0_START=$(RESULTS)/5_8_eco_hold_func.odb B0_OUTPUT=5_9_eco_setup.odb && \
		 cp $(RESULTS)/5_9_eco_setup.odb $(RESULTS)/5_route.odb"

final: eco_setup
	$(STAGE) final "$(FINAL_INPUTS)" $(RESULTS)/6_final.odb \
		"$$ORFS_MAKE do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report"

gds: final
	$(STAGE) gds "" $(RESULTS)/6_final.gds \
		"$$ORFS_MAKE do-gds"

# SIGN-OFF
# The command's own checks in both modes at every corner, then the project's scripts for what it
# doesn't measure. Every step runs even when an earlier one fails; make fails if any did.
# A0's and B0's runs go side by side, seven jobs each.
# Each script's output is kept in a log of its own in the folder beside the command's, named as it
# with _checks, and shown when the script ends. The command refuses an --out folder that holds files
# it did not write, so the logs stay out of it.
SIGNOFF_OUT = $(BUILD)/signoff/douro_iommu
SIGNOFF_JOBS = 7

# B0 follows A0 (eco/b0.mk): its ECO, its own configuration, and the scope and target scripts.
# A0's sign-off starts as soon as A0's GDS stands, while B0 is still being built.
signoff:
	$(MAKE) --no-print-directory -j 2 -k a0-signoff b0-signoff

a0-signoff: gds
	@failed=0; logs=$(SIGNOFF_OUT)_checks; rm -rf $$logs; mkdir -p $$logs; \
	logged() { log=$$logs/$$1.log; shift; "$$@" > $$log 2>&1; status=$$?; cat $$log; return $$status; }; \
	signoff run signoff/douro_iommu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || failed=1; \
	logged scan_shift env SCAN_SHIFT_WORK=$$logs/scan_shift checks/scan_shift/run.sh $(RESULTS)/6_final.v || failed=1; \
	logged xprop checks/xprop/run.sh || failed=1; \
	logged reset_use python3 checks/reset_use/check.py || failed=1; \
	logged timing_targets env TARGETS_HOLD_NAMES='(^|/)(hold|eco_hold_|b0_hold_)[0-9]+$$' \
	  checks/timing_targets.sh $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/SS.spef || failed=1; \
	logged clock_slew checks/clock_slew.sh $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics $$logs/clock_slew || failed=1; \
	exit $$failed

# CI FLOW
# Through global placement, then the setup, constraint, macro and supply checks and the floorplan check.
ci-place: global_place
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
		CI_DATABASE=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan PLACED=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) test-check-floorplan

# Sign-off's early checks (constraints, exceptions, taps) in every mode and corner on the CI database.
ci-early: global_place
	signoff run signoff/douro_iommu.toml --early $(RESULTS)/3_3_place_gp.odb -j 4 --out $(BUILD)/ci/early

# SIGN-OFF FEED POINTS
# The floorplan's IR estimate writes the bump feed points; sign-off reads the same points.
power-sources: floorplan
	{ echo "# Generated by flow/power_sources.tcl at the floorplan (make power-sources); do not edit."; \
	  echo "[power]"; cat $(REPORTS)/2_power_sources.toml; } > signoff/douro_iommu.sources.toml

# FLOORPLAN AND SCAN CHECK
PLACED ?= $(RESULTS)/3_place.odb

check-floorplan:
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		DEF_SOURCE=$(PLACED) DEF_OUTPUT=$(BUILD)/checked.def
	python3 scripts/check_floorplan.py --def $(BUILD)/checked.def --config $(DESIGN_CONFIG) $(CHECK_ARGS)

test-check-floorplan:
	python3 tests/cases/write_layouts.py $(BUILD)/checks/layouts
	scripts/expect_fail.sh "macro .* orientation R90" \
		python3 scripts/check_floorplan.py --def $(BUILD)/checks/layouts/rotated_macro.def --config $(DESIGN_CONFIG)

# The CI checks must reject a constraint that matches nothing.
test-ci-checks: global_place
	scripts/expect_fail.sh "CI CHECK FAILED: the SDC gave" \
		$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_bad_sdc \
		CI_DATABASE=$(RESULTS)/3_3_place_gp.odb DOURO_SDC=$(CURDIR)/tests/cases/unmatched_port.sdc

# LAYOUT PICTURE
# OpenROAD's save_image fails without a display here (GUI-0078), so KLayout draws the picture.
# IMAGE_RESULTS names another results folder (B0's), IMAGE_HIGHLIGHT a CSV of cells to mark.
IMAGE_STAGE     ?= 3_place
IMAGE_CLOCK     ?= 0
IMAGE_RESULTS   ?= $(RESULTS)
IMAGE_DEF       ?= $(BUILD)/$(IMAGE_STAGE).def
IMAGE_PNG       ?= $(REPORTS)/$(IMAGE_STAGE).png
IMAGE_HIGHLIGHT ?=

image:
	$(ORFS_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def \
		DEF_SOURCE=$(IMAGE_RESULTS)/$(IMAGE_STAGE).odb DEF_OUTPUT=$(IMAGE_DEF)
	klayout -zz -r scripts/layout_image.py -rd def_path=$(IMAGE_DEF) \
		-rd png_path=$(IMAGE_PNG) -rd clock=$(IMAGE_CLOCK) -rd highlight=$(IMAGE_HIGHLIGHT)

-include model/model.mk

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/hash
include flow/views.mk
include eco/b0.mk
