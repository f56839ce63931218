# Release 2.0.1: STATUS[5] INIT, made in metal on the spare cells of release 2.0's routed top.
# Read after the other tool files, whose names it uses. INIT and INIT_TREE are set in the
# Makefile, since its own rules name them.

# The change's source: 2.0's RTL, bench and model stay as they are, and the patches of
# eco/init apply to a copy, which the change's design description names.
INIT_PATCHES := $(sort $(wildcard eco/init/*.patch))
INIT_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv))
INIT_RTL := $(call design_files,eco/init/design.json)

.PHONY: init-tree
init-tree: $(INIT_TREE)/applied

$(INIT_TREE_DIR)/tree.hash: $(INIT_PATCHES) $(INIT_SOURCES) FORCE
	$(stamp)

$(INIT_TREE)/applied $(INIT_RTL) &: $(INIT_TREE_DIR)/tree.hash
	rm -rf $(INIT_TREE)
	mkdir -p $(INIT_TREE)
	cp -r rtl tb model $(INIT_TREE)/
	for patch in $(INIT_PATCHES); do \
	    patch -d $(INIT_TREE) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $(INIT_TREE)/applied

# Synthesis of the patched RTL, which equivalence and sign-off compare the changed top with
$(INIT)/synth.hash: private STAMP_TEXT = $(SYNTH_VERSION)
$(INIT)/synth.hash: tools/synth.tcl tools/synth.mk tools/init.mk eco/init/design.json constraints/fce.sdc \
        $(INIT_RTL) $(SYNTH_KIT_FILES) $(TECH_FILES) $(SIGNOFF_SDC) FORCE
	$(stamp)

$(INIT)/synth.v: $(INIT)/synth.hash
	gatesyn tools/synth.tcl fce eco/init/design.json $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; rm -f $@; exit 1; }
	@cat $(@D)/synth_counts.rpt

# The change on 2.0's routed top, once the rebuilt 2.0 equals its release checksums
INIT_STAGE_INPUTS := build/eco/release-$(RELEASE_BASE).checked $(PNR_TOP)/6_final.odb flow/fce/eco_init.tcl \
                     eco/init/spares.tsv flow/common/eco.tcl $(PNR_TOP_INPUTS) $(PNR_ROUTE_COMMON) tools/init.mk

.PHONY: init-change init-gds
init-change: $(INIT)/final.def
init-gds: $(INIT)/final.gds

$(INIT)/7_eco.hash: private STAMP_TEXT = $(PNR_VERSION) $(PNR_ROUTE_THREADS)
$(INIT)/7_eco.hash: $(INIT_STAGE_INPUTS) FORCE
	$(stamp)

$(INIT)/6_final.odb $(INIT)/final.def $(INIT)/final.v &: $(INIT)/7_eco.hash
	$(call pnr_run,$(INIT),fce,flow/fce/eco_init.tcl,7_eco,$(PNR_ROUTE_ENV) ECO_START=$(abspath $(PNR_TOP)/6_final.odb))

$(INIT)/final.gds: $(INIT)/final.def $(PNR_CLUSTER)/final.gds $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/gds.py
	$(call pnr_gds,$(INIT),fce,$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef),fce_cluster=$(abspath $(PNR_CLUSTER)/final.gds))

# The spare table stays as generated from the netlist and 2.0's top
.PHONY: init-table-check
init-table-check: $(PNR_TOP)/final.def
	@mkdir -p $(INIT)
	python3 flow/handoff/init_plan.py eco/init/netlist.tsv runs/release-$(RELEASE_BASE).fce.spares.tsv \
	    $(PNR_TOP)/final.def $(INIT)/spares.tsv > $(INIT)/init_plan.log
	@tail -1 $(INIT)/init_plan.log
	cmp $(INIT)/spares.tsv eco/init/spares.tsv

# Hand-off views of the changed top, timed with the partition's hand-off views
INIT_VIEWS_CLUSTER := $(INIT)/cluster-views
INIT_TOP_VIEWS := $(INIT)/abstract/fce.lef $(foreach corner,slow typ fast,$(INIT)/abstract/fce.$(corner).lib) \
                  $(INIT)/abstract/fce.spef $(foreach mode,func shift,$(INIT)/abstract/fce.$(mode).sdc)
INIT_VIEW_INPUTS := $(INIT)/6_final.odb $(PNR_VIEW_SCRIPTS) $(PNR_TOP_INPUTS) $(VIEWS_CLUSTER)/fce_cluster.lef \
                    $(VIEWS_CORNERS:%=$(VIEWS_CLUSTER)/fce_cluster.%.lib)

.PHONY: views-init
views-init: $(INIT_TOP_VIEWS)

# $(1) log name, $(2) more of the environment
define init_views
	@mkdir -p $(INIT_VIEWS_CLUSTER)
	ln -sfn $(abspath $(VIEWS_CLUSTER)) $(INIT_VIEWS_CLUSTER)/abstract
	$(call pnr_run,$(INIT),fce,flow/common/abstract.tcl,$(1),$(2) CLUSTER_RESULTS=$(abspath $(INIT_VIEWS_CLUSTER)))
endef

$(INIT)/abstract/fce.lef: $(INIT_VIEW_INPUTS)
	$(call init_views,abstract_lef,ABSTRACT_VIEW=lef)

$(INIT)/abstract/fce.%.lib: $(INIT_VIEW_INPUTS)
	$(call init_views,abstract_$*,ABSTRACT_VIEW=$*)

$(INIT)/abstract/fce.spef: $(INIT_VIEW_INPUTS)
	$(call init_views,abstract_spef,ABSTRACT_VIEW=spef)

$(INIT)/abstract/fce.%.sdc: $(INIT_VIEW_INPUTS)
	$(call init_views,abstract_sdc_$*,ABSTRACT_VIEW=sdc SIGNOFF_MODE=$*)

# Changed nets, and the layers of the top's GDS that differ from 2.0's: the masks to make again
INIT_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1

.PHONY: init-compare
init-compare: $(INIT)/changed_nets.rpt $(INIT)/gds_layers.rpt

$(INIT)/changed_nets.rpt: $(PNR_TOP)/final.def $(INIT)/final.def flow/handoff/changed_nets.py
	python3 flow/handoff/changed_nets.py $(PNR_TOP)/final.def $(INIT)/final.def > $@.new
	mv $@.new $@
	@tail -1 $@

$(INIT)/gds_layers.rpt: $(PNR_TOP)/final.gds $(INIT)/final.gds flow/handoff/gds_layers.py
	klayout -zz -r flow/handoff/gds_layers.py -rd before=$(PNR_TOP)/final.gds -rd after=$(INIT)/final.gds -rd top=fce \
	    -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd allowed="$(INIT_MASK_LAYERS)" > $@.new \
	    || { tail -5 $@.new; exit 1; }
	mv $@.new $@
	@grep '^gds_layers:' $@

# Pictures: the changed top, and the change beside u_regs with its spares marked and the
# wires of every net on their pins
$(INIT)/final.png: $(INIT)/final.def $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef)" \
	    PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 \
	    openroad -exit -no_init flow/common/picture.tcl > $(@D)/logs/picture_final.log 2>&1 || { tail $(@D)/logs/picture_final.log; exit 1; }

INIT_USED_SPARES = $(shell awk -F'\t' '$$NF == "init" && $$1 != "-" && $$5 !~ /tie/ {print $$4}' eco/init/spares.tsv)

doc/images/fce_init_change.png: $(INIT)/final.def eco/init/spares.tsv $(PNR_CLUSTER)/abstract/fce_cluster.lef \
        flow/common/change_picture.py
	@mkdir -p $(PICTURES)
	klayout -zz -r flow/common/change_picture.py -rd def=$< \
	    -rd lefs="$(filter-out %_tech.lef,$(PNR_KIT_LEFS)) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef)" \
	    -rd cells='$(INIT_USED_SPARES)' -rd skip='sg13g2_fill_*' -rd area="700 0 1500 240" -rd out=$@ \
	    > $(PICTURES)/fce_init_change.log 2>&1 || { tail $(PICTURES)/fce_init_change.log; exit 1; }
	@grep '^change_picture:' $(PICTURES)/fce_init_change.log

# The change's bench runs beside the released levels' in CI
BENCH_RUNS += init:signoff/fce_init.toml
bench: $(INIT_TREE)/applied

# The spare table's check on 2.0's routed top, as released, as planned, or spoilt (tests/cases)
SPARES_CASE ?= planned
.PHONY: spares-change-case
spares-change-case:
	@test -f $(PNR_TOP)/6_final.odb || { echo "spares-change-case: $(PNR_TOP)/6_final.odb missing, run make route-fce"; exit 1; }
	@mkdir -p build/checks-init/tcl
	TECH_SETUP=$(abspath build/tech/setup.tcl) LEVEL=fce SDC=$(abspath constraints/fce.sdc) \
	RESULTS=$(abspath build/checks-init/tcl) THREADS=$(PNR_THREADS) CASE=$(SPARES_CASE) \
	laypnr -exit tests/cases/spares_check_change.tcl > build/checks-init/tcl/$(SPARES_CASE).log 2>&1; \
	status=$$?; grep -h "spare changed\|FLOW:\|differs from\|Error" build/checks-init/tcl/$(SPARES_CASE).log | head -20; exit $$status
