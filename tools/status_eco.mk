# Drain status change of release 1.1: synthesis of the patched RTL by gatesyn,
# and the change on the routed top of release 1.0 by laypnr

# Read after pnr.mk and synth.mk, whose names it uses.
DRAINED := build/fce_drained
DRAINED_CLUSTER_VIEWS ?= build/fce_cluster/views
DRAINED_CLUSTER := $(DRAINED)/cluster

.PHONY: synth-drained eco-drained gds-drained views-drained
synth-drained: $(DRAINED)/synth.v
eco-drained: $(DRAINED)/final.def
gds-drained: $(DRAINED)/final.gds

# Synthesis of the patched RTL, which equivalence and sign-off compare the
# changed layout with
$(DRAINED)/synth.hash: private STAMP_TEXT = $(SYNTH_VERSION)
$(DRAINED)/synth.hash: tools/synth.tcl tools/synth.mk tools/status_eco.mk eco/drained/design.json constraints/fce.sdc \
        $(ECO_CHANGE_RTL) $(SYNTH_KIT_FILES) $(TECH_FILES) $(SIGNOFF_SDC) FORCE
	$(stamp)

$(DRAINED)/synth.v: $(DRAINED)/synth.hash
	gatesyn tools/synth.tcl fce eco/drained/design.json $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; rm -f $@; exit 1; }
	@cat $(@D)/synth_counts.rpt

# The partition's views that the changed top is timed with, linked into the
# folder layout that the layout scripts read
define drained_cluster_link
	@mkdir -p $(DRAINED_CLUSTER)
	ln -sfn $(abspath $(DRAINED_CLUSTER_VIEWS)) $(DRAINED_CLUSTER)/abstract
endef

DRAINED_VIEWS := $(DRAINED_CLUSTER_VIEWS)/fce_cluster.lef \
                 $(foreach corner,slow typ fast,$(DRAINED_CLUSTER_VIEWS)/fce_cluster.$(corner).lib)

# The change on 1.0's routed top, once the rebuilt 1.0 equals the release.
# The stage times the top on 1.0's partition views, as 1.0's layout was made:
# the corrected views need the partition's sign-off, which comes later.
$(DRAINED)/7_eco.hash: private STAMP_TEXT = $(PNR_VERSION) $(PNR_ROUTE_THREADS)
$(DRAINED)/7_eco.hash: $(DRAINED)/release-1.0.checked $(PNR_TOP)/6_final.odb flow/fce/eco_drained.tcl \
        flow/common/eco.tcl $(PNR_TOP_INPUTS) $(PNR_ROUTE_COMMON) tools/status_eco.mk FORCE
	$(stamp)

$(DRAINED)/6_final.odb $(DRAINED)/final.def $(DRAINED)/final.v &: $(DRAINED)/7_eco.hash
	$(call pnr_run,$(DRAINED),fce,flow/fce/eco_drained.tcl,7_eco,$(PNR_ROUTE_ENV) \
	    ECO_START=$(abspath $(PNR_TOP)/6_final.odb))

$(DRAINED)/final.gds: $(DRAINED)/final.def $(PNR_CLUSTER)/final.gds $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/gds.py
	$(call pnr_gds,$(DRAINED),fce,$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef),fce_cluster=$(abspath $(PNR_CLUSTER)/final.gds))

$(DRAINED)/final.png: $(DRAINED)/final.def $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef)" \
	    PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 \
	    openroad -exit -no_init flow/common/picture.tcl > $(@D)/logs/picture_final.log 2>&1 || { tail $(@D)/logs/picture_final.log; exit 1; }

# Hand-off views of the changed top, timed with the partition's corrected views
DRAINED_TOP_VIEWS := $(DRAINED)/abstract/fce.lef $(foreach corner,slow typ fast,$(DRAINED)/abstract/fce.$(corner).lib) \
                     $(DRAINED)/abstract/fce.spef $(foreach mode,func shift,$(DRAINED)/abstract/fce.$(mode).sdc)
DRAINED_VIEW_INPUTS := $(DRAINED)/6_final.odb $(PNR_VIEW_SCRIPTS) $(PNR_TOP_INPUTS) $(DRAINED_VIEWS)
views-drained: $(DRAINED_TOP_VIEWS)

$(DRAINED)/abstract/fce.lef: $(DRAINED_VIEW_INPUTS)
	$(drained_cluster_link)
	$(call pnr_run,$(DRAINED),fce,flow/common/abstract.tcl,abstract_lef,ABSTRACT_VIEW=lef CLUSTER_RESULTS=$(abspath $(DRAINED_CLUSTER)))

$(DRAINED)/abstract/fce.%.lib: $(DRAINED_VIEW_INPUTS)
	$(drained_cluster_link)
	$(call pnr_run,$(DRAINED),fce,flow/common/abstract.tcl,abstract_$*,ABSTRACT_VIEW=$* CLUSTER_RESULTS=$(abspath $(DRAINED_CLUSTER)))

$(DRAINED)/abstract/fce.spef: $(DRAINED_VIEW_INPUTS)
	$(drained_cluster_link)
	$(call pnr_run,$(DRAINED),fce,flow/common/abstract.tcl,abstract_spef,ABSTRACT_VIEW=spef CLUSTER_RESULTS=$(abspath $(DRAINED_CLUSTER)))

$(DRAINED)/abstract/fce.%.sdc: $(DRAINED_VIEW_INPUTS)
	$(drained_cluster_link)
	$(call pnr_run,$(DRAINED),fce,flow/common/abstract.tcl,abstract_sdc_$*,ABSTRACT_VIEW=sdc SIGNOFF_MODE=$* CLUSTER_RESULTS=$(abspath $(DRAINED_CLUSTER)))
