# HAND-OFF VIEWS
# Each revision gets its own folder of views. A0 is written from the flow's final database and GDS,
# B0 from the ECO's. Every view is a stage of its own, redone when the content of its inputs changes.
VIEWS        ?= $(BUILD)/views
A0_DATABASE  ?= $(RESULTS)/6_final.odb
A0_GDS       ?= $(RESULTS)/6_final.gds
A0_SDC       ?= $(CURDIR)/flow/sdc/douro_iommu.sdc
B0_DATABASE  ?= $(B0_RESULTS)/6_final.odb
B0_GDS       ?= $(B0_RESULTS)/6_final.gds
B0_SDC       ?= $(CURDIR)/flow/sdc/douro_iommu_b0.sdc

VIEW_CORNERS = SS TT FF
VIEW_MODES   = func shift
VIEW_THREADS = 2

.PHONY: views views-b0 view-files view-inputs view-gds view-lef view-netlist

# The A0 views follow the flow's GDS stage, unless they are written from a database elsewhere.
views: $(if $(filter $(RESULTS)/%,$(A0_DATABASE)),gds)
	$(MAKE) --no-print-directory view-files REVISION=a0 \
		VIEW_DATABASE=$(abspath $(A0_DATABASE)) VIEW_GDS=$(abspath $(A0_GDS)) VIEW_SDC=$(abspath $(A0_SDC))

views-b0:
	$(MAKE) --no-print-directory view-files REVISION=b0 \
		VIEW_DATABASE=$(abspath $(B0_DATABASE)) VIEW_GDS=$(abspath $(B0_GDS)) VIEW_SDC=$(abspath $(B0_SDC))

# PLATFORM FILES
# The flow resolves the platform's lists for this design, flavours included, and the views take them
# from it. The SRAMs have only a typical view, which every corner reads.
platform = $(shell MAKEFLAGS= $(ORFS_MAKE) print-$(1) | sed -n 's/^$(1): //p')

LIBRARIES_SS = WC_NLDM_LIB_FILES
LIBRARIES_TT = TC_NLDM_LIB_FILES
LIBRARIES_FF = BC_NLDM_LIB_FILES
corner_liberty = $(call platform,$(LIBRARIES_$(1))) $(call platform,ADDITIONAL_LIBS)

# The platform's extraction rules hold a single process corner, so every corner's SPEF is extracted
# with the same rules until a set per corner exists.
RC_RULES_SS = $(call platform,RCX_RULES)
RC_RULES_TT = $(RC_RULES_SS)
RC_RULES_FF = $(RC_RULES_SS)

# VIEW STAGES
VIEW_OUT      = $(VIEWS)/$(REVISION)
VIEW_STAGE    = $(CURDIR)/scripts/stage.sh $(VIEWS)
VIEW_OPENROAD = openroad -no_splash -exit -threads $(VIEW_THREADS)
VIEW_SCRIPTS  = $(CURDIR)/flow/views

SPEF_VIEWS    = $(addprefix view-spef-,$(VIEW_CORNERS))
LIBERTY_VIEWS = $(addprefix view-liberty-,$(VIEW_CORNERS))
SDC_VIEWS     = $(addprefix view-sdc-,$(VIEW_MODES))
.PHONY: $(SPEF_VIEWS) $(LIBERTY_VIEWS) $(SDC_VIEWS)

view-files: view-gds view-lef view-netlist $(SPEF_VIEWS) $(LIBERTY_VIEWS) $(SDC_VIEWS)

view-inputs:
	$(if $(wildcard $(VIEW_DATABASE)),,$(error $(REVISION): no database at $(VIEW_DATABASE)))
	$(if $(wildcard $(VIEW_GDS)),,$(error $(REVISION): no GDS at $(VIEW_GDS)))
	$(if $(wildcard $(VIEW_SDC)),,$(error $(REVISION): no SDC at $(VIEW_SDC)))

view-gds: view-inputs
	mkdir -p $(VIEW_OUT)/gds
	$(VIEW_STAGE) $(REVISION)-gds "$(VIEW_GDS)" $(VIEW_OUT)/gds/douro_iommu.gds \
		"cp $(VIEW_GDS) $(VIEW_OUT)/gds/douro_iommu.gds"

view-lef: view-inputs
	mkdir -p $(VIEW_OUT)/lef
	$(VIEW_STAGE) $(REVISION)-lef "$(VIEW_DATABASE) flow/views/lef.tcl" $(VIEW_OUT)/lef/douro_iommu.lef \
		"cd $(VIEW_OUT)/lef && VIEW_DATABASE=$(VIEW_DATABASE) VIEW_OUTPUT=douro_iommu.lef \
		$(VIEW_OPENROAD) $(VIEW_SCRIPTS)/lef.tcl 2>&1 | tee douro_iommu.log"

view-netlist: view-inputs
	mkdir -p $(VIEW_OUT)/netlist
	$(VIEW_STAGE) $(REVISION)-netlist "$(VIEW_DATABASE) flow/views/netlist.tcl" $(VIEW_OUT)/netlist/douro_iommu.v \
		"cd $(VIEW_OUT)/netlist && VIEW_DATABASE=$(VIEW_DATABASE) VIEW_OUTPUT=douro_iommu.v \
		$(VIEW_OPENROAD) $(VIEW_SCRIPTS)/netlist.tcl 2>&1 | tee douro_iommu.log"

$(SPEF_VIEWS): view-spef-%: view-inputs
	mkdir -p $(VIEW_OUT)/spef
	$(VIEW_STAGE) $(REVISION)-spef-$* "$(VIEW_DATABASE) flow/views/spef.tcl $(RC_RULES_$*)" \
		$(VIEW_OUT)/spef/douro_iommu_$*.spef \
		"cd $(VIEW_OUT)/spef && VIEW_DATABASE=$(VIEW_DATABASE) VIEW_OUTPUT=douro_iommu_$*.spef \
		VIEW_LIBERTY='$(call corner_liberty,$*)' VIEW_RC_RULES=$(RC_RULES_$*) \
		VIEW_RC_SETTINGS=$(call platform,SET_RC_TCL) VIEW_PLATFORM_TCL=$(call platform,PLATFORM_TCL) \
		$(VIEW_OPENROAD) $(VIEW_SCRIPTS)/spef.tcl 2>&1 | tee douro_iommu_$*.log"

$(LIBERTY_VIEWS): view-liberty-%: view-spef-%
	mkdir -p $(VIEW_OUT)/lib
	$(VIEW_STAGE) $(REVISION)-liberty-$* \
		"$(VIEW_DATABASE) $(VIEW_OUT)/spef/douro_iommu_$*.spef $(VIEW_SDC) flow/views/views.sdc flow/views/liberty.tcl" \
		$(VIEW_OUT)/lib/douro_iommu_$*.lib \
		"cd $(VIEW_OUT)/lib && VIEW_DATABASE=$(VIEW_DATABASE) VIEW_SPEF=$(VIEW_OUT)/spef/douro_iommu_$*.spef \
		VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$* VIEW_OUTPUT=douro_iommu_$*.lib \
		VIEW_LIBERTY='$(call corner_liberty,$*)' VIEW_PLATFORM_TCL=$(call platform,PLATFORM_TCL) \
		$(VIEW_OPENROAD) $(VIEW_SCRIPTS)/liberty.tcl 2>&1 | tee douro_iommu_$*.log"

# The constraints are resolved on the slow corner's parasitics, where the port budgets are timed.
$(SDC_VIEWS): view-sdc-%: view-spef-SS
	mkdir -p $(VIEW_OUT)/sdc
	$(VIEW_STAGE) $(REVISION)-sdc-$* \
		"$(VIEW_DATABASE) $(VIEW_OUT)/spef/douro_iommu_SS.spef $(VIEW_SDC) flow/views/sdc.tcl" \
		$(VIEW_OUT)/sdc/douro_iommu_$*.sdc \
		"cd $(VIEW_OUT)/sdc && VIEW_DATABASE=$(VIEW_DATABASE) VIEW_SPEF=$(VIEW_OUT)/spef/douro_iommu_SS.spef \
		VIEW_SDC=$(VIEW_SDC) VIEW_MODE=$* VIEW_OUTPUT=douro_iommu_$*.sdc \
		VIEW_LIBERTY='$(call corner_liberty,SS)' VIEW_PLATFORM_TCL=$(call platform,PLATFORM_TCL) \
		$(VIEW_OPENROAD) $(VIEW_SCRIPTS)/sdc.tcl 2>&1 | tee douro_iommu_$*.log"
