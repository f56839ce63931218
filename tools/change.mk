# A metal-only change on the spare cells of the release's routed top, by gatesyn and laypnr
# Read after the other tool files, whose names it uses. CHANGE and its folders are set in the
# Makefile, since its own rules name them.

# The spare check of a change's stage on the routed top (tests/cases/spares_check_change.tcl).
# released holds the top to its own spare table. planned applies a change's table in memory
# first, and used_on_tie and unused_rewired then spoil it, so these three need a change's table.
SPARES_CASE ?= released
SPARES_TOP_TABLE ?= $(PNR_TOP)/reports/spares.tsv
SPARES_CHANGE_TABLE ?= $(if $(CHANGE),$(CHANGE_DIR)/spares.tsv)
SPARES_CASE_DIR := build/checks/spares-change

.PHONY: spares-change-case
spares-change-case:
	@test -f $(PNR_TOP)/6_final.odb || { echo "spares-change-case: $(PNR_TOP)/6_final.odb missing, run make route-fce"; exit 1; }
	@test $(SPARES_CASE) = released || test -n "$(SPARES_CHANGE_TABLE)" || { \
	    echo "spares-change-case: case $(SPARES_CASE) needs a change's spare table, and no change is defined:"; \
	    echo "give one as SPARES_CHANGE_TABLE=FILE"; exit 1; }
	@mkdir -p $(SPARES_CASE_DIR)
	TECH_SETUP=$(abspath build/tech/setup.tcl) LEVEL=fce SDC=$(abspath constraints/fce.sdc) \
	RESULTS=$(abspath $(SPARES_CASE_DIR)) THREADS=$(PNR_THREADS) CASE=$(SPARES_CASE) \
	DB=$(abspath $(PNR_TOP)/6_final.odb) TOP_TABLE=$(abspath $(SPARES_TOP_TABLE)) \
	$(if $(SPARES_CHANGE_TABLE),TABLE=$(abspath $(SPARES_CHANGE_TABLE))) \
	laypnr -exit tests/cases/spares_check_change.tcl > $(SPARES_CASE_DIR)/$(SPARES_CASE).log 2>&1; \
	status=$$?; grep -h "spare changed\|FLOW:\|differs from\|spares_check_change\|Error" $(SPARES_CASE_DIR)/$(SPARES_CASE).log | head -20; exit $$status

CHANGE_TARGETS := change-tree change-synth change-route change-gds change-check views-change change-compare \
                  change-pictures

ifneq ($(CHANGE),)

# The change's source: rtl/, tb/ and model/ stay the release's, and the patches of the
# change's folder apply to a copy, which its design description names.
CHANGE_PATCHES := $(sort $(wildcard $(CHANGE_DIR)/*.patch))
CHANGE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv))
CHANGE_RTL := $(call design_files,$(CHANGE_DIR)/design.json)

.PHONY: $(CHANGE_TARGETS)
change-tree: $(CHANGE_TREE)/applied
change-synth: $(CHANGE_TOP)/synth.v

$(CHANGE_TREE_DIR)/tree.hash: $(CHANGE_PATCHES) $(CHANGE_SOURCES) FORCE
	$(stamp)

$(CHANGE_TREE)/applied $(CHANGE_RTL) &: $(CHANGE_TREE_DIR)/tree.hash
	rm -rf $(CHANGE_TREE)
	mkdir -p $(CHANGE_TREE)
	cp -r rtl tb model $(CHANGE_TREE)/
	for patch in $(CHANGE_PATCHES); do \
	    patch -d $(CHANGE_TREE) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	touch $(CHANGE_TREE)/applied

# Synthesis of the patched RTL, which equivalence and sign-off compare the changed top with
$(CHANGE_TOP)/synth.hash: private STAMP_TEXT = $(SYNTH_VERSION)
$(CHANGE_TOP)/synth.hash: tools/synth.tcl tools/synth.mk tools/change.mk $(CHANGE_DIR)/design.json constraints/fce.sdc \
        $(CHANGE_RTL) $(SYNTH_KIT_FILES) $(TECH_FILES) $(SIGNOFF_SDC) FORCE
	$(stamp)

$(CHANGE_TOP)/synth.v: $(CHANGE_TOP)/synth.hash
	gatesyn tools/synth.tcl fce $(CHANGE_DIR)/design.json $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; rm -f $@; exit 1; }
	@cat $(@D)/synth_counts.rpt

# The change on the release's routed top, once the rebuilt release equals its checksums
CHANGE_STAGE_INPUTS := build/eco/release-$(RELEASE_BASE).checked $(PNR_TOP)/6_final.odb flow/fce/eco_change.tcl \
                       $(CHANGE_DIR)/spares.tsv flow/common/eco.tcl $(PNR_TOP_INPUTS) $(PNR_ROUTE_COMMON) tools/change.mk
CHANGE_STAGE_ENV := $(PNR_ROUTE_ENV) ECO_START=$(abspath $(PNR_TOP)/6_final.odb) CHANGE=$(CHANGE) \
                    CHANGE_TABLE=$(abspath $(CHANGE_DIR)/spares.tsv)

change-route: $(CHANGE_TOP)/final.def
change-gds: $(CHANGE_TOP)/final.gds

$(CHANGE_TOP)/7_eco.hash: private STAMP_TEXT = $(PNR_VERSION) $(PNR_ROUTE_THREADS) $(CHANGE)
$(CHANGE_TOP)/7_eco.hash: $(CHANGE_STAGE_INPUTS) FORCE
	$(stamp)

$(CHANGE_TOP)/6_final.odb $(CHANGE_TOP)/final.def $(CHANGE_TOP)/final.v &: $(CHANGE_TOP)/7_eco.hash
	$(call pnr_run,$(CHANGE_TOP),fce,flow/fce/eco_change.tcl,7_eco,$(CHANGE_STAGE_ENV))

$(CHANGE_TOP)/final.gds: $(CHANGE_TOP)/final.def $(PNR_CLUSTER)/final.gds $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/gds.py
	$(call pnr_gds,$(CHANGE_TOP),fce,$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef),fce_cluster=$(abspath $(PNR_CLUSTER)/final.gds))

# The spare table must stay as written from the gate netlist, the top's own table and its
# routed DEF.
change-check: $(PNR_TOP)/final.def $(PNR_TOP)/reports/spares.tsv
	@mkdir -p $(CHANGE_TOP)
	python3 flow/handoff/change_plan.py --change $(CHANGE) $(CHANGE_DIR)/netlist.tsv $(PNR_TOP)/reports/spares.tsv \
	    $(PNR_TOP)/final.def $(CHANGE_TOP)/spares.tsv > $(CHANGE_TOP)/change_plan.log
	@tail -1 $(CHANGE_TOP)/change_plan.log
	cmp $(CHANGE_TOP)/spares.tsv $(CHANGE_DIR)/spares.tsv

# Hand-off views of the changed top, timed with the partition's hand-off views
CHANGE_VIEWS_CLUSTER := $(CHANGE_TOP)/cluster-views
CHANGE_TOP_VIEWS := $(CHANGE_TOP)/abstract/fce.lef $(foreach corner,slow typ fast,$(CHANGE_TOP)/abstract/fce.$(corner).lib) \
                    $(CHANGE_TOP)/abstract/fce.spef $(foreach mode,func shift,$(CHANGE_TOP)/abstract/fce.$(mode).sdc)
CHANGE_VIEW_INPUTS := $(CHANGE_TOP)/6_final.odb $(PNR_VIEW_SCRIPTS) $(PNR_TOP_INPUTS) $(VIEWS_CLUSTER)/fce_cluster.lef \
                      $(VIEWS_CORNERS:%=$(VIEWS_CLUSTER)/fce_cluster.%.lib)

views-change: $(CHANGE_TOP_VIEWS)

# $(1) log name, $(2) more of the environment
define change_views
	@mkdir -p $(CHANGE_VIEWS_CLUSTER)
	ln -sfn $(abspath $(VIEWS_CLUSTER)) $(CHANGE_VIEWS_CLUSTER)/abstract
	$(call pnr_run,$(CHANGE_TOP),fce,flow/common/abstract.tcl,$(1),$(2) CLUSTER_RESULTS=$(abspath $(CHANGE_VIEWS_CLUSTER)))
endef

$(CHANGE_TOP)/abstract/fce.lef: $(CHANGE_VIEW_INPUTS)
	$(call change_views,abstract_lef,ABSTRACT_VIEW=lef)

$(CHANGE_TOP)/abstract/fce.%.lib: $(CHANGE_VIEW_INPUTS)
	$(call change_views,abstract_$*,ABSTRACT_VIEW=$*)

$(CHANGE_TOP)/abstract/fce.spef: $(CHANGE_VIEW_INPUTS)
	$(call change_views,abstract_spef,ABSTRACT_VIEW=spef)

$(CHANGE_TOP)/abstract/fce.%.sdc: $(CHANGE_VIEW_INPUTS)
	$(call change_views,abstract_sdc_$*,ABSTRACT_VIEW=sdc SIGNOFF_MODE=$*)

# Changed nets, and the layers of the top's GDS that differ from the release's: the masks to make again
CHANGE_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1

change-compare: $(CHANGE_TOP)/changed_nets.rpt $(CHANGE_TOP)/gds_layers.rpt

$(CHANGE_TOP)/changed_nets.rpt: $(PNR_TOP)/final.def $(CHANGE_TOP)/final.def flow/handoff/changed_nets.py
	python3 flow/handoff/changed_nets.py $(PNR_TOP)/final.def $(CHANGE_TOP)/final.def > $@.new
	mv $@.new $@
	@tail -1 $@

$(CHANGE_TOP)/gds_layers.rpt: $(PNR_TOP)/final.gds $(CHANGE_TOP)/final.gds flow/handoff/gds_layers.py
	klayout -zz -r flow/handoff/gds_layers.py -rd before=$(PNR_TOP)/final.gds -rd after=$(CHANGE_TOP)/final.gds -rd top=fce \
	    -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd allowed="$(CHANGE_MASK_LAYERS)" > $@.new \
	    || { tail -5 $@.new; exit 1; }
	mv $@.new $@
	@grep '^gds_layers:' $@

# Pictures: the changed top, and the spares that the change uses with the wires of every net
# on their pins. CHANGE_PICTURE_AREA="X0 Y0 X1 Y1" (um) narrows the second to the change.
CHANGE_PICTURE_AREA ?=
CHANGE_USED_SPARES = $(shell awk -F'\t' '$$NF == "$(CHANGE)" && $$1 != "-" && $$5 !~ /tie/ {print $$4}' $(CHANGE_DIR)/spares.tsv)

change-pictures: $(CHANGE_TOP)/final.png $(CHANGE_TOP)/change.png

$(CHANGE_TOP)/final.png: $(CHANGE_TOP)/final.def $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef)" \
	    PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 \
	    openroad -exit -no_init flow/common/picture.tcl > $(@D)/logs/picture_final.log 2>&1 || { tail $(@D)/logs/picture_final.log; exit 1; }

$(CHANGE_TOP)/change.png: $(CHANGE_TOP)/final.def $(CHANGE_DIR)/spares.tsv $(PNR_CLUSTER)/abstract/fce_cluster.lef \
        flow/common/change_picture.py
	klayout -zz -r flow/common/change_picture.py -rd def=$< \
	    -rd lefs="$(filter-out %_tech.lef,$(PNR_KIT_LEFS)) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef)" \
	    -rd cells='$(CHANGE_USED_SPARES)' -rd skip='sg13g2_fill_*' $(if $(CHANGE_PICTURE_AREA),-rd area="$(CHANGE_PICTURE_AREA)") \
	    -rd out=$@ > $(@D)/logs/change_picture.log 2>&1 || { tail $(@D)/logs/change_picture.log; exit 1; }
	@grep '^change_picture:' $(@D)/logs/change_picture.log

else

.PHONY: $(CHANGE_TARGETS)
$(CHANGE_TARGETS):
	@echo "$@: no change defined (eco/ holds no change folder with a design.json)"
	@exit 1

endif
