# Layout of the partition and the top by laypnr

PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
PNR_THREADS ?= 4
PNR_CLUSTER := build/fce_cluster
PNR_TOP := build/fce
PNR_COMMON := flow/common/setup.tcl flow/common/scan.tcl flow/common/area.tcl flow/common/spares.tcl
PNR_MODES := func flow
PNR_ABSTRACT := $(PNR_CLUSTER)/abstract/fce_cluster.lef \
                $(foreach corner,slow typ fast,$(PNR_CLUSTER)/abstract/fce_cluster.$(corner).lib)

# One laypnr session: $(1) results folder, $(2) level, $(3) script, $(4) log name,
# $(5) more of the environment. The scripts take all they need from it.
# The flow mode of the SDC leaves scan_en and test_mode free.
define pnr_run
	@mkdir -p $(1)/logs
	TECH_SETUP=$(abspath build/tech/setup.tcl) LEVEL=$(2) SDC=$(abspath constraints/$(2).sdc) \
	RESULTS=$(abspath $(1)) NETLIST=$(abspath $(1)/synth.v) CLUSTER_RESULTS=$(abspath $(PNR_CLUSTER)) \
	SIGNOFF_MODE=flow THREADS=$(PNR_THREADS) $(5) \
	laypnr -exit $(3) > $(1)/logs/$(4).log 2>&1 || { tail -30 $(1)/logs/$(4).log; exit 1; }
	@grep -h "^FLOW:" $(1)/logs/$(4).log || true
endef

.PHONY: place place-cluster place-fce abstract-cluster ci-place pictures \
        route-cluster route-fce gds-cluster gds-fce views-cluster views-fce
place: place-cluster place-fce
place-cluster: $(PNR_CLUSTER)/3_place.def $(PNR_CLUSTER)/3_place.checked \
        $(foreach mode,$(PNR_MODES),$(PNR_CLUSTER)/reports/3_place.$(mode).figures)
abstract-cluster: $(PNR_ABSTRACT)
views-cluster: $(PNR_ABSTRACT)
route-cluster: $(PNR_CLUSTER)/final.def $(PNR_CLUSTER)/final.png
gds-cluster: $(PNR_CLUSTER)/final.gds
route-fce: $(PNR_TOP)/final.def $(PNR_TOP)/final.png
gds-fce: $(PNR_TOP)/final.gds
place-fce: $(PNR_TOP)/3_place.def $(PNR_TOP)/3_place.checked \
        $(foreach mode,$(PNR_MODES),$(PNR_TOP)/reports/3_place.$(mode).figures)
pictures: $(PNR_CLUSTER)/3_place.png $(PNR_TOP)/3_place.png

# CI takes the partition through global placement, then holds the result to
# its constraints, macro placement and supplies.
ci-place: $(PNR_CLUSTER)/3_gplace.checked

# Partition stages, each redone when the content of its inputs changes. Every
# stage reads the settings, the constraints and the technology set-up again.
PNR_CLUSTER_INPUTS := flow/cluster/settings.tcl $(PNR_COMMON) constraints/fce_cluster.sdc \
                      $(TECH_FILES) $(SIGNOFF_SDC) tools/pnr.mk
PNR_STAGES := 1_floorplan 2_grid 3_gplace 3_place
$(foreach stage,$(PNR_STAGES),$(PNR_CLUSTER)/$(stage).hash): STAMP_TEXT = $(PNR_VERSION) $(PNR_THREADS)

$(PNR_CLUSTER)/1_floorplan.hash: flow/cluster/floorplan.tcl flow/cluster/pins.tsv $(PNR_CLUSTER)/synth.v $(PNR_CLUSTER_INPUTS) FORCE
	$(stamp)

$(PNR_CLUSTER)/1_floorplan.odb: $(PNR_CLUSTER)/1_floorplan.hash
	$(call pnr_run,$(PNR_CLUSTER),fce_cluster,flow/cluster/floorplan.tcl,1_floorplan)

$(PNR_CLUSTER)/2_grid.hash: $(PNR_CLUSTER)/1_floorplan.odb flow/cluster/grid.tcl $(PNR_CLUSTER_INPUTS) FORCE
	$(stamp)

$(PNR_CLUSTER)/2_grid.odb: $(PNR_CLUSTER)/2_grid.hash
	$(call pnr_run,$(PNR_CLUSTER),fce_cluster,flow/cluster/grid.tcl,2_grid)

$(PNR_CLUSTER)/3_gplace.hash: $(PNR_CLUSTER)/2_grid.odb flow/cluster/gplace.tcl flow/cluster/registers.tsv $(PNR_CLUSTER_INPUTS) FORCE
	$(stamp)

$(PNR_CLUSTER)/3_gplace.odb: $(PNR_CLUSTER)/3_gplace.hash
	$(call pnr_run,$(PNR_CLUSTER),fce_cluster,flow/cluster/gplace.tcl,3_gplace)

$(PNR_CLUSTER)/3_place.hash: $(PNR_CLUSTER)/3_gplace.odb flow/cluster/place.tcl $(PNR_CLUSTER_INPUTS) FORCE
	$(stamp)

$(PNR_CLUSTER)/3_place.odb $(PNR_CLUSTER)/3_place.def $(PNR_CLUSTER)/3_place.v &: $(PNR_CLUSTER)/3_place.hash
	$(call pnr_run,$(PNR_CLUSTER),fce_cluster,flow/cluster/place.tcl,3_place)

# Views of a routed level, each written in a session of its own: the abstract
# LEF, a timing view for each corner from a copy of the SDC without its
# set_driving_cell lines, and the SPEF. $(1) level folder, $(2) level, $(3) inputs
PNR_VIEW_SCRIPTS := flow/common/abstract.tcl flow/common/route.tcl

define pnr_views
$(1)/abstract/$(2).lef: $(1)/6_final.odb $(PNR_VIEW_SCRIPTS) $(3)
	$$(call pnr_run,$(1),$(2),flow/common/abstract.tcl,abstract_lef,ABSTRACT_VIEW=lef)

$(1)/abstract/$(2).%.lib: $(1)/6_final.odb $(PNR_VIEW_SCRIPTS) $(3)
	$$(call pnr_run,$(1),$(2),flow/common/abstract.tcl,abstract_$$*,ABSTRACT_VIEW=$$*)

$(1)/abstract/$(2).spef: $(1)/6_final.odb $(PNR_VIEW_SCRIPTS) $(3)
	$$(call pnr_run,$(1),$(2),flow/common/abstract.tcl,abstract_spef,ABSTRACT_VIEW=spef)
endef

# Partition abstract for the top, from the routed partition
$(eval $(call pnr_views,$(PNR_CLUSTER),fce_cluster,$(PNR_CLUSTER_INPUTS)))

# Top stages
PNR_TOP_INPUTS := flow/fce/settings.tcl $(PNR_COMMON) $(PNR_ABSTRACT) constraints/fce.sdc \
                  $(TECH_FILES) $(SIGNOFF_SDC) tools/pnr.mk
$(foreach stage,$(PNR_STAGES),$(PNR_TOP)/$(stage).hash): STAMP_TEXT = $(PNR_VERSION) $(PNR_THREADS)

$(PNR_TOP)/1_floorplan.hash: flow/fce/floorplan.tcl flow/fce/pins.tsv $(PNR_TOP)/synth.v $(PNR_TOP_INPUTS) FORCE
	$(stamp)

$(PNR_TOP)/1_floorplan.odb: $(PNR_TOP)/1_floorplan.hash
	$(call pnr_run,$(PNR_TOP),fce,flow/fce/floorplan.tcl,1_floorplan)

$(PNR_TOP)/2_grid.hash: $(PNR_TOP)/1_floorplan.odb flow/fce/grid.tcl $(PNR_TOP_INPUTS) FORCE
	$(stamp)

$(PNR_TOP)/2_grid.odb: $(PNR_TOP)/2_grid.hash
	$(call pnr_run,$(PNR_TOP),fce,flow/fce/grid.tcl,2_grid)

$(PNR_TOP)/3_gplace.hash: $(PNR_TOP)/2_grid.odb flow/fce/gplace.tcl $(PNR_TOP_INPUTS) FORCE
	$(stamp)

$(PNR_TOP)/3_gplace.odb: $(PNR_TOP)/3_gplace.hash
	$(call pnr_run,$(PNR_TOP),fce,flow/fce/gplace.tcl,3_gplace)

$(PNR_TOP)/3_place.hash: $(PNR_TOP)/3_gplace.odb flow/fce/place.tcl $(PNR_TOP_INPUTS) FORCE
	$(stamp)

$(PNR_TOP)/3_place.odb $(PNR_TOP)/3_place.def $(PNR_TOP)/3_place.v &: $(PNR_TOP)/3_place.hash
	$(call pnr_run,$(PNR_TOP),fce,flow/fce/place.tcl,3_place)

# Figures in each mode: placement runs in the SDC's flow mode, which leaves
# the test pins free, while the functional mode is the one that counts.
$(PNR_CLUSTER)/reports/3_place.%.figures: $(PNR_CLUSTER)/3_place.odb flow/common/report.tcl $(PNR_CLUSTER_INPUTS)
	$(call pnr_run,$(PNR_CLUSTER),fce_cluster,flow/common/report.tcl,report_3_place_$*,REPORT_STAGE=3_place SIGNOFF_MODE=$*)

$(PNR_TOP)/reports/3_place.%.figures: $(PNR_TOP)/3_place.odb flow/common/report.tcl $(PNR_TOP_INPUTS)
	$(call pnr_run,$(PNR_TOP),fce,flow/common/report.tcl,report_3_place_$*,REPORT_STAGE=3_place SIGNOFF_MODE=$*)

# Worst setup path of each path class at a stage (flow/common/path_classes.tcl)
.PHONY: path-classes
path-classes: $(foreach level,$(PNR_CLUSTER) $(PNR_TOP),$(level)/reports/3_place.classes.tsv)

$(PNR_CLUSTER)/reports/%.classes.tsv: $(PNR_CLUSTER)/%.odb flow/common/path_classes.tcl $(PNR_CLUSTER_INPUTS)
	$(call pnr_run,$(PNR_CLUSTER),fce_cluster,flow/common/path_classes.tcl,classes_$*,CLASS_STAGE=$* SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME))

$(PNR_TOP)/reports/%.classes.tsv: $(PNR_TOP)/%.odb flow/common/path_classes.tcl $(PNR_TOP_INPUTS)
	$(call pnr_run,$(PNR_TOP),fce,flow/common/path_classes.tcl,classes_$*,CLASS_STAGE=$* SIGNOFF_MODE=func FLOW_HOME=$(FLOW_HOME))

# Stage checks: constraints clean, macros legal, supplies joined
$(PNR_CLUSTER)/%.checked: $(PNR_CLUSTER)/%.odb flow/common/check.tcl $(PNR_CLUSTER_INPUTS)
	$(call pnr_run,$(PNR_CLUSTER),fce_cluster,flow/common/check.tcl,check_$*,CHECK_STAGE=$*)
	@touch $@

$(PNR_TOP)/%.checked: $(PNR_TOP)/%.odb flow/common/check.tcl $(PNR_TOP_INPUTS)
	$(call pnr_run,$(PNR_TOP),fce,flow/common/check.tcl,check_$*,CHECK_STAGE=$*)
	@touch $@

# Pictures of the placed levels, drawn by OpenROAD from the DEF
PNR_KIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(PNR_CLUSTER)/3_place.png: $(PNR_CLUSTER)/3_place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_KIT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 \
	    openroad -exit -no_init flow/common/picture.tcl > $(@D)/logs/picture.log 2>&1 || { tail $(@D)/logs/picture.log; exit 1; }

$(PNR_TOP)/3_place.png: $(PNR_TOP)/3_place.def $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef)" \
	    PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 \
	    openroad -exit -no_init flow/common/picture.tcl > $(@D)/logs/picture.log 2>&1 || { tail $(@D)/logs/picture.log; exit 1; }

# Clock tree, global route, detailed route and fill of both levels. These
# stages run on more threads than placement, pinned as well.
PNR_ROUTE_THREADS ?= 8
PNR_ROUTE_COMMON := flow/common/clock.tcl flow/common/cts.tcl flow/common/figures.tcl flow/common/route.tcl flow/common/finish.tcl
PNR_ROUTE_STAGES := 4_cts 5_grt 5_route 6_final
PNR_ROUTE_ENV := THREADS=$(PNR_ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME)
$(foreach level,$(PNR_CLUSTER) $(PNR_TOP),$(foreach stage,$(PNR_ROUTE_STAGES),$(level)/$(stage).hash)): \
    STAMP_TEXT = $(PNR_VERSION) $(PNR_ROUTE_THREADS)

# Each stage: $(1) level folder, $(2) level, $(3) script folder, $(4) inputs
define pnr_route_stages
$(1)/4_cts.hash: $(1)/3_place.odb flow/$(3)/cts.tcl $(4) $(PNR_ROUTE_COMMON) FORCE
	$$(stamp)

$(1)/4_cts.odb: $(1)/4_cts.hash
	$$(call pnr_run,$(1),$(2),flow/$(3)/cts.tcl,4_cts,$(PNR_ROUTE_ENV))

$(1)/5_grt.hash: $(1)/4_cts.odb flow/$(3)/grt.tcl $(4) $(PNR_ROUTE_COMMON) FORCE
	$$(stamp)

# Detailed routing starts only where global routing left every gcell edge
# within its free tracks (GRT-9014 counts the edges that are not).
$(1)/5_grt.odb: $(1)/5_grt.hash
	$$(call pnr_run,$(1),$(2),flow/$(3)/grt.tcl,5_grt,$(PNR_ROUTE_ENV))
	@if grep -h "GRT-9014" $(1)/logs/5_grt.log; then \
	    echo "global routing overflowed; detailed routing is not started"; rm -f $$@; exit 1; fi

$(1)/5_route.hash: $(1)/5_grt.odb flow/$(3)/route.tcl $(4) $(PNR_ROUTE_COMMON) FORCE
	$$(stamp)

$(1)/5_route.odb: $(1)/5_route.hash
	$$(call pnr_run,$(1),$(2),flow/$(3)/route.tcl,5_route,$(PNR_ROUTE_ENV))

$(1)/6_final.hash: $(1)/5_route.odb flow/$(3)/finish.tcl $(4) $(PNR_ROUTE_COMMON) FORCE
	$$(stamp)

$(1)/6_final.odb $(1)/final.def $(1)/final.v &: $(1)/6_final.hash
	$$(call pnr_run,$(1),$(2),flow/$(3)/finish.tcl,6_final,$(PNR_ROUTE_ENV))
endef
$(eval $(call pnr_route_stages,$(PNR_CLUSTER),fce_cluster,cluster,$(PNR_CLUSTER_INPUTS)))
$(eval $(call pnr_route_stages,$(PNR_TOP),fce,fce,$(PNR_TOP_INPUTS)))

# GDS by KLayout: the DEF with the layouts of the cells, the SRAM and, at the
# top, the routed partition
PNR_KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
PNR_KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# $(1) level folder, $(2) design, $(3) LEFs, $(4) blocks as NAME=GDS
define pnr_gds
	klayout -zz -r flow/common/gds.py -rd design=$(2) -rd def=$(abspath $(1)/final.def) \
	    -rd lefs="$(3)" -rd cells="$(PNR_KIT_GDS)" -rd blocks="$(4)" -rd tech=$(PNR_KLAYOUT_TECH) \
	    -rd out=$(abspath $(1)/final.gds) > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(1)/logs/gds.log
endef

$(PNR_CLUSTER)/final.gds: $(PNR_CLUSTER)/final.def flow/common/gds.py
	$(call pnr_gds,$(PNR_CLUSTER),fce_cluster,$(PNR_KIT_LEFS),)

$(PNR_TOP)/final.gds: $(PNR_TOP)/final.def $(PNR_CLUSTER)/final.gds $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/gds.py
	$(call pnr_gds,$(PNR_TOP),fce,$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef),fce_cluster=$(abspath $(PNR_CLUSTER)/final.gds))

# Pictures of the routed levels
$(PNR_CLUSTER)/final.png: $(PNR_CLUSTER)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_KIT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 \
	    openroad -exit -no_init flow/common/picture.tcl > $(@D)/logs/picture_final.log 2>&1 || { tail $(@D)/logs/picture_final.log; exit 1; }

$(PNR_TOP)/final.png: $(PNR_TOP)/final.def $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef)" \
	    PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 \
	    openroad -exit -no_init flow/common/picture.tcl > $(@D)/logs/picture_final.log 2>&1 || { tail $(@D)/logs/picture_final.log; exit 1; }

# Views of the routed top for the hand-off, with the SDC of each sign-off mode;
# their rules are in views.mk, since they read the partition's hand-off views.
PNR_TOP_VIEWS := $(PNR_TOP)/abstract/fce.lef $(foreach corner,slow typ fast,$(PNR_TOP)/abstract/fce.$(corner).lib) \
                 $(PNR_TOP)/abstract/fce.spef $(foreach mode,func shift,$(PNR_TOP)/abstract/fce.$(mode).sdc)
views-fce: $(PNR_TOP_VIEWS)
