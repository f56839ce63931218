# Timing ECO of a routed level by laypnr, with its own DEF, netlist and GDS

# Level folders, which may point at a copy of the layout. The top reads the
# partition's views from ECO_CLUSTER_VIEWS/abstract and merges the partition's
# GDS from ECO_CLUSTER_GDS: the routed partition's, unless both are pointed at
# a patched one (build/fce_cluster/eco). Empty margins leave the triggers at
# 0 ns. This file is read ahead of tools/pnr.mk, so names from there are used
# in recipes and stamps only.
ECO_TECH ?= build/tech
ECO_CLUSTER ?= build/fce_cluster
ECO_TOP ?= build/fce
ECO_CLUSTER_VIEWS ?= $(ECO_CLUSTER)
ECO_CLUSTER_GDS ?= $(ECO_CLUSTER)/final.gds
ECO_THREADS ?= $(PNR_ROUTE_THREADS)
ECO_HOLD_MARGIN ?=
ECO_SETUP_MARGIN ?=

# laypnr's own options of repair_timing for a routed database: cells stay
# where they stand, setup repair leaves the clock tree alone, and hold repair
# keeps to the ends under its aim. Without -hold_missed_only it padded every
# end near the aim as well, 1,527 buffers for 60 failing ends at the top.
ECO_HOLD_ARGS := -skip_cell_moves -skip_placing_again -hold_missed_only
ECO_SETUP_ARGS := -skip_cell_moves -skip_placing_again -skip_last_gasp

ECO_TECH_FILES := $(addprefix $(ECO_TECH)/,setup.tcl rc.fce_cluster.tcl rc.fce.tcl cells.tcl)
ECO_SCRIPTS := flow/common/setup.tcl flow/common/area.tcl flow/common/clock.tcl flow/common/figures.tcl \
               flow/common/route.tcl flow/common/eco.tcl
ECO_INPUTS := $(ECO_SCRIPTS) $(ECO_TECH_FILES) $(SIGNOFF_SDC) tools/pnr.mk tools/eco.mk
ECO_KIT_ENV = FLOW_HOME=$(FLOW_HOME) TECH_SETUP=$(abspath $(ECO_TECH)/setup.tcl)
ECO_ENV = THREADS=$(ECO_THREADS) $(ECO_KIT_ENV) CLUSTER_RESULTS=$(abspath $(ECO_CLUSTER_VIEWS)) \
          ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
          ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)"

.PHONY: eco-cluster eco-fce views-eco-cluster
eco-cluster: $(ECO_CLUSTER)/7_eco.odb $(ECO_CLUSTER)/eco/final.gds
eco-fce: $(ECO_TOP)/7_eco.odb $(ECO_TOP)/eco/final.gds

# The stage reads 6_final.odb and writes 7_eco.odb beside it, and eco/final.def
# and eco/final.v. $(1) level folder, $(2) level, $(3) script folder, $(4) inputs
define eco_stage
$(1)/7_eco.hash: private STAMP_TEXT = $$(PNR_VERSION) $$(ECO_THREADS) hold $$(ECO_HOLD_MARGIN) setup $$(ECO_SETUP_MARGIN)
$(1)/7_eco.hash: $(1)/6_final.odb flow/$(3)/eco.tcl flow/$(3)/settings.tcl $(4) $(ECO_INPUTS) FORCE
	$$(stamp)

$(1)/7_eco.odb $(1)/eco/final.def $(1)/eco/final.v &: $(1)/7_eco.hash
	$$(call pnr_run,$(1),$(2),flow/$(3)/eco.tcl,7_eco,$$(ECO_ENV))
endef
$(eval $(call eco_stage,$(ECO_CLUSTER),fce_cluster,cluster,constraints/fce_cluster.sdc))
$(eval $(call eco_stage,$(ECO_TOP),fce,fce,constraints/fce.sdc \
    $(addprefix $(ECO_CLUSTER_VIEWS)/abstract/fce_cluster.,slow.lib fast.lib)))

# GDS of the patched levels, streamed as final.gds is
$(ECO_CLUSTER)/eco/final.gds: $(ECO_CLUSTER)/eco/final.def flow/common/gds.py
	@mkdir -p $(@D)/logs
	$(call pnr_gds,$(ECO_CLUSTER)/eco,fce_cluster,$(PNR_KIT_LEFS),)

$(ECO_TOP)/eco/final.gds: $(ECO_TOP)/eco/final.def $(ECO_CLUSTER_GDS) \
        $(ECO_CLUSTER_VIEWS)/abstract/fce_cluster.lef flow/common/gds.py
	@mkdir -p $(@D)/logs
	$(call pnr_gds,$(ECO_TOP)/eco,fce,$(PNR_KIT_LEFS) $(abspath $(ECO_CLUSTER_VIEWS)/abstract/fce_cluster.lef),fce_cluster=$(abspath $(ECO_CLUSTER_GDS)))

# Views of a patched partition, written as the routed partition's are, into
# eco/abstract. The view sessions read 6_final.odb of their results folder,
# so eco/ gets a link of that name to 7_eco.odb.
ECO_CLUSTER_ABSTRACT := $(ECO_CLUSTER)/eco/abstract/fce_cluster.lef \
                        $(foreach corner,slow typ fast,$(ECO_CLUSTER)/eco/abstract/fce_cluster.$(corner).lib)
ECO_VIEW_INPUTS := $(ECO_CLUSTER)/eco/6_final.odb flow/common/abstract.tcl flow/common/route.tcl \
                   flow/common/setup.tcl $(ECO_TECH_FILES) constraints/fce_cluster.sdc
views-eco-cluster: $(ECO_CLUSTER_ABSTRACT)

$(ECO_CLUSTER)/eco/6_final.odb: $(ECO_CLUSTER)/7_eco.odb
	ln -sfn ../7_eco.odb $@

$(ECO_CLUSTER)/eco/abstract/fce_cluster.lef: $(ECO_VIEW_INPUTS)
	$(call pnr_run,$(ECO_CLUSTER)/eco,fce_cluster,flow/common/abstract.tcl,abstract_lef,ABSTRACT_VIEW=lef $(ECO_KIT_ENV))

$(ECO_CLUSTER)/eco/abstract/fce_cluster.%.lib: $(ECO_VIEW_INPUTS)
	$(call pnr_run,$(ECO_CLUSTER)/eco,fce_cluster,flow/common/abstract.tcl,abstract_$*,ABSTRACT_VIEW=$* $(ECO_KIT_ENV))
