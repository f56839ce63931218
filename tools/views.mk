# Partition timing views for the hand-off, written by laypnr on sign-off's parasitics

# The views are written after the partition's sign-off, whose extracted parasitics they
# read, and before the top's. The layout flow's own views stay in build/fce_cluster/abstract.
VIEWS_CLUSTER := build/fce_cluster/views
VIEWS_WORK := build/fce_cluster/views-work
VIEWS_SIGNOFF ?= build/signoff/fce_cluster
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow typ fast
VIEWS_INPUTS := build/fce_cluster/6_final.odb flow/handoff/timing_views.tcl flow/common/setup.tcl \
                constraints/fce_cluster.sdc $(TECH_FILES) $(SIGNOFF_SDC) tools/views.mk

.PHONY: cluster-timing-views
cluster-timing-views: $(VIEWS_CLUSTER)/fce_cluster.lef $(VIEWS_CORNERS:%=$(VIEWS_CLUSTER)/fce_cluster.%.lib)

$(VIEWS_CLUSTER)/fce_cluster.lef: build/fce_cluster/abstract/fce_cluster.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_SIGNOFF)/parasitics/%.spef:
	@echo "no sign-off parasitics $@: sign off the partition first (signoff run signoff/fce_cluster.toml)"
	@exit 1

# One session a corner, each with its own corner loaded. Sign-off must have extracted
# the layout that the database holds, so its exported DEF must equal the flow's. The
# flow mode of the SDC leaves the test pins free, so that the view has their arcs.
# $(1) corner, $(2) sign-off's parasitics of that corner
define views_corner
$(VIEWS_WORK)/fce_cluster.$(1).hash: private STAMP_TEXT = $$(PNR_VERSION) $(VIEWS_THREADS)
$(VIEWS_WORK)/fce_cluster.$(1).hash: $(VIEWS_INPUTS) $(VIEWS_SIGNOFF)/parasitics/$(2) FORCE
	$$(stamp)

$(VIEWS_CLUSTER)/fce_cluster.$(1).lib: $(VIEWS_WORK)/fce_cluster.$(1).hash build/fce_cluster/final.def
	@mkdir -p $$(@D) $(VIEWS_WORK)/logs
	@cmp -s $(VIEWS_SIGNOFF)/layout/final.def build/fce_cluster/final.def || { \
	    echo "$(VIEWS_SIGNOFF) was signed off on another layout than build/fce_cluster/final.def"; exit 1; }
	TECH_SETUP=$(abspath build/tech/setup.tcl) LEVEL=fce_cluster SDC=$(abspath constraints/fce_cluster.sdc) \
	RESULTS=$(abspath build/fce_cluster) SIGNOFF_MODE=flow THREADS=$(VIEWS_THREADS) \
	VIEW_CORNER=$(1) VIEW_SPEF=$(abspath $(VIEWS_SIGNOFF)/parasitics/$(2)) VIEW_LIB=$$(abspath $$@) \
	VIEW_WORK=$(abspath $(VIEWS_WORK)) \
	laypnr -exit flow/handoff/timing_views.tcl > $(VIEWS_WORK)/logs/$(1).log 2>&1 \
	    || { tail -30 $(VIEWS_WORK)/logs/$(1).log; rm -f $$@; exit 1; }
	@grep -h "^FLOW:" $(VIEWS_WORK)/logs/$(1).log
	@test -s $$@ || { echo "no view written, see $(VIEWS_WORK)/logs/$(1).log"; exit 1; }
endef
$(eval $(call views_corner,slow,slow_1p08V_125C.spef))
$(eval $(call views_corner,typ,typ_1p20V_25C.spef))
$(eval $(call views_corner,fast,fast_1p32V_m40C.spef))

# The top's hand-off views, timed with the partition's views above. The layout scripts
# read a partition's views from CLUSTER_RESULTS/abstract, so a folder links them there.
VIEWS_TOP_CLUSTER := $(PNR_TOP)/cluster-views
VIEWS_TOP_INPUTS := $(PNR_TOP)/6_final.odb $(PNR_VIEW_SCRIPTS) $(PNR_TOP_INPUTS) $(VIEWS_CLUSTER)/fce_cluster.lef \
                    $(VIEWS_CORNERS:%=$(VIEWS_CLUSTER)/fce_cluster.%.lib)

# $(1) log name, $(2) more of the environment
define views_top
	@mkdir -p $(VIEWS_TOP_CLUSTER)
	ln -sfn $(abspath $(VIEWS_CLUSTER)) $(VIEWS_TOP_CLUSTER)/abstract
	$(call pnr_run,$(PNR_TOP),fce,flow/common/abstract.tcl,$(1),$(2) CLUSTER_RESULTS=$(abspath $(VIEWS_TOP_CLUSTER)))
endef

$(PNR_TOP)/abstract/fce.lef: $(VIEWS_TOP_INPUTS)
	$(call views_top,abstract_lef,ABSTRACT_VIEW=lef)

$(PNR_TOP)/abstract/fce.%.lib: $(VIEWS_TOP_INPUTS)
	$(call views_top,abstract_$*,ABSTRACT_VIEW=$*)

$(PNR_TOP)/abstract/fce.spef: $(VIEWS_TOP_INPUTS)
	$(call views_top,abstract_spef,ABSTRACT_VIEW=spef)

$(PNR_TOP)/abstract/fce.%.sdc: $(VIEWS_TOP_INPUTS)
	$(call views_top,abstract_sdc_$*,ABSTRACT_VIEW=sdc SIGNOFF_MODE=$*)
