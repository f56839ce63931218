# Baseline-FCE build, checks and sign-off

SHELL := bash
.SUFFIXES:
.DELETE_ON_ERROR:

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

comma := ,
space := $(subst ,, )

# Build folder, a link to a cache on the developers' machines and a plain folder in a fresh clone
$(shell mkdir -p build)

SIGNOFF_SDC := /opt/signoff/sdc.tcl
SIGNOFF_JOBS ?= 4

# Sources, as the design files list them for sign-off
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
CLUSTER_RTL := $(call design_files,designs/fce_cluster.json)
TOP_RTL := $(call design_files,design.json)
ifeq ($(CLUSTER_RTL)$(TOP_RTL),)
$(error no source list read from the design files)
endif

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates. Its stamp rule
# runs every time, hashes the prerequisites and STAMP_TEXT, and rewrites the stamp only when
# that hash differs, so the stage's own rule sees a newer stamp only after a real change.
# Give STAMP_TEXT as a private target variable, or the prerequisites inherit it and their
# stamps change with the target that asked for them.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_TEXT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Layout products that CI reads, from the rules of tools/pnr.mk
CLUSTER_PLACED_DEF := build/fce_cluster/3_place.def
CLUSTER_PLACED_NETLIST := build/fce_cluster/3_place.v
CI_PLACE_TARGETS ?= ci-place place-cluster
CLUSTER_FINAL := build/fce_cluster/final.def build/fce_cluster/final.gds
TOP_FINAL := build/fce/final.def build/fce/final.gds
FLOORPLAN_CHECK ?= scripts/check_floorplan

# Technology set-up
TECH_FILES := build/tech/setup.tcl build/tech/rc.fce_cluster.tcl build/tech/rc.fce.tcl build/tech/cells.tcl
TECH_KIT_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

.PHONY: all tech tech-check tech-new
all: synth

tech: $(TECH_FILES)

# The set-up against the kit, and a set-up with a level that has no layout yet
TECH_NEW := build/tech-new
TECH_NEW_LEVEL ?= next_block

tech-check: $(TECH_FILES)
	scripts/check_tech build/tech

# The fitted levels' own files must not change when a level is added.
tech-new: $(TECH_FILES)
	rm -rf $(TECH_NEW)
	tclsh flow/tech/make_tech.tcl $(TECH_NEW) fce_cluster fce $(TECH_NEW_LEVEL)
	test -s $(TECH_NEW)/rc.$(TECH_NEW_LEVEL).tcl
	grep -q '^# Default layer shares of a new level' $(TECH_NEW)/rc.$(TECH_NEW_LEVEL).tcl
	for file in rc.fce_cluster.tcl rc.fce.tcl cells.tcl; do cmp build/tech/$$file $(TECH_NEW)/$$file || exit 1; done
	scripts/check_tech --new-level $(TECH_NEW_LEVEL) $(TECH_NEW)

build/tech/tech.hash: private STAMP_TEXT = $(shell echo 'puts [info patchlevel]' | tclsh)
build/tech/tech.hash: flow/tech/make_tech.tcl flow/tech/settings.tcl $(TECH_KIT_FILES) FORCE
	$(stamp)

$(TECH_FILES) &: build/tech/tech.hash
	tclsh flow/tech/make_tech.tcl build/tech

# Tool steps, the layout and the models
include $(filter-out tools/change.mk,$(wildcard tools/*.mk)) $(wildcard model/model.mk)


# Bench on the RTL through sign-off's function checks
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The runs go side by side, each on its own jobs, since mutants take most of the time.
BENCH_RUNS := cluster:signoff/fce_cluster.toml top:signoff/fce.toml

.PHONY: bench
bench:
	@mkdir -p build/signoff-ci
	failed=; pids=; \
	for run in $(BENCH_RUNS); do \
	    signoff run $${run#*:} -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff-ci/$${run%%:*} \
	        > build/signoff-ci/$${run%%:*}.log 2>&1 & pids="$$pids $$!:$${run%%:*}"; \
	done; \
	for pid in $$pids; do wait $${pid%%:*} || failed="$$failed $${pid#*:}"; done; \
	for run in $(BENCH_RUNS); do cat build/signoff-ci/$${run%%:*}.log; done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# The bench's runs at pairs of clock periods and from several starts, in both simulators
.PHONY: bench-clocks
bench-clocks:
	scripts/bench_clocks --jobs $(BENCH_CLOCK_JOBS)

BENCH_CLOCK_JOBS ?= 8

# Continuous integration, stopping at the first failure
.PHONY: ci
ci:
	$(MAKE) tech-check tech-new
	$(MAKE) model MODEL_THREADS=8
	$(MAKE) bench
	$(MAKE) $(CI_PLACE_TARGETS) $(CLUSTER_PLACED_DEF) $(CLUSTER_PLACED_NETLIST)
	$(MAKE) equivalence
	$(MAKE) synth-top
	signoff run signoff/fce_cluster.toml -j $(SIGNOFF_JOBS) --early $(CLUSTER_PLACED_DEF) --out build/signoff-ci/cluster-early
	signoff run signoff/fce.toml -j $(SIGNOFF_JOBS) --early build/fce/synth.v --out build/signoff-ci/top-early
	$(FLOORPLAN_CHECK)

# A change on the routed top starts only once the rebuilt release equals the checksums
# of its release run (runs/release-$(RELEASE_BASE).*.tsv), which are committed after that run.
RELEASE_BASE := 3.1
RELEASE_BASE_SUMS := runs/release-$(RELEASE_BASE).manifest.tsv runs/release-$(RELEASE_BASE).layout.tsv
# The partition's views that the top's layout read are the flow's, which the hand-off does not
# carry, so they are in the layout checksums under names of their own.
RELEASE_BASE_FILES := fce.def=build/fce/final.def fce.v=build/fce/final.v fce.gds=build/fce/final.gds \
                      fce.odb=build/fce/6_final.odb fce_cluster.def=build/fce_cluster/final.def \
                      fce_cluster.v=build/fce_cluster/final.v fce_cluster.gds=build/fce_cluster/final.gds \
                      fce_cluster.odb=build/fce_cluster/6_final.odb \
                      fce_cluster.lef=build/fce_cluster/abstract/fce_cluster.lef \
                      $(foreach corner,slow typ fast,fce_cluster.flow.$(corner).lib=build/fce_cluster/abstract/fce_cluster.$(corner).lib)

.PHONY: release-check
release-check: build/eco/release-$(RELEASE_BASE).checked

# Without the checksums the check stops before it builds any layout.
ifeq ($(wildcard $(RELEASE_BASE_SUMS)),$(RELEASE_BASE_SUMS))
build/eco/release-$(RELEASE_BASE).checked: $(foreach file,$(RELEASE_BASE_FILES),$(lastword $(subst =, ,$(file)))) \
        $(RELEASE_BASE_SUMS) flow/handoff/release_match.py
	@mkdir -p $(@D)
	python3 flow/handoff/release_match.py --release $(RELEASE_BASE) $(RELEASE_BASE_SUMS) $(RELEASE_BASE_FILES)
	touch $@
else
build/eco/release-$(RELEASE_BASE).checked:
	@echo "release-check: no checksums of release $(RELEASE_BASE) yet ($(RELEASE_BASE_SUMS) come from its release run)"
	@exit 1
endif

# The hand-off of a change marks its files against its release's manifest.
runs/release-%.manifest.tsv:
	@echo "no manifest of release $* yet ($@ comes from its release run)"
	@exit 1

# Sign-off: the partition first, whose pass the top needs and whose parasitics its timing
# views are written on, then the top on those views, and every project script on the top.
# Every step runs even when one before it failed, and the failures are listed at the end.
# Only the steps that call make run under make -n, so each call has a line of its own.
SIGNOFF_SCRIPTS ?= $(FLOORPLAN_CHECK) scripts/check_scan scripts/check_xprop scripts/check_clock \
                   scripts/check_flat_timing scripts/check_interface scripts/check_rc \
                   scripts/check_stage_margin scripts/check_utilization scripts/check_tech
SIGNOFF_FAILED := build/signoff-failed.txt

# SIGNOFF_FLAGS=--release runs the release bars, and --record writes the figures to runs/.
SIGNOFF_FLAGS ?=
SIGNOFF_TOP_JOBS ?= 4

.PHONY: signoff
signoff: $(CLUSTER_FINAL) $(TOP_FINAL)
	@rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	signoff run signoff/fce_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo fce_cluster >> $(SIGNOFF_FAILED)
	$(MAKE) cluster-timing-views || echo cluster-timing-views >> $(SIGNOFF_FAILED)
	signoff run signoff/fce.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D cluster_views=$(VIEWS_CLUSTER) \
	    || echo fce >> $(SIGNOFF_FAILED)
	for script in $(SIGNOFF_SCRIPTS); do ./$$script || echo $$script >> $(SIGNOFF_FAILED); done
	$(if $(CHANGE),$(MAKE) change-signoff || echo change-signoff >> $(SIGNOFF_FAILED))
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# A metal-only change on the routed top of release $(RELEASE_BASE). Its folder eco/NAME holds the
# patches to rtl/, tb/ and model/, the design description of the patched copy, the gate netlist
# (netlist.tsv) and the spare table that is written from it (spares.tsv), and
# signoff/fce_NAME.toml is its sign-off. While eco/ holds no such folder, no rule of a change runs.
CHANGE ?= $(patsubst eco/%/design.json,%,$(wildcard eco/*/design.json))
ifneq ($(word 2,$(CHANGE)),)
$(error eco/ holds more than one change ($(CHANGE)); name one with CHANGE=NAME)
endif

.PHONY: change-config change-signoff
ifneq ($(CHANGE),)
CHANGE_DIR := eco/$(CHANGE)
CHANGE_TOP := build/fce_$(CHANGE)
CHANGE_TREE_DIR := build/eco/$(CHANGE)
CHANGE_TREE := $(CHANGE_TREE_DIR)/tree
CHANGE_CONFIG := signoff/fce_$(CHANGE).toml
CHANGE_SIGNOFF_OUT := build/signoff-$(CHANGE)

# The change's configuration: the top's, on the change's design description and layout, with
# the [frozen] table and the goals of signoff/fce_change.toml.in. It is written once and
# committed, and its rerouted nets are then set from the change's plan.
change-config:
	@test ! -e $(CHANGE_CONFIG) || { echo "change-config: $(CHANGE_CONFIG) exists"; exit 1; }
	sed -e 's|^design = "design.json"$$|design = "$(CHANGE_DIR)/design.json"|' -e 's|"build/fce/|"$(CHANGE_TOP)/|' \
	    signoff/fce.toml > $(CHANGE_CONFIG).new
	sed 's|@CHANGE@|$(CHANGE)|g' signoff/fce_change.toml.in >> $(CHANGE_CONFIG).new
	mv $(CHANGE_CONFIG).new $(CHANGE_CONFIG)
	@echo "change-config: set the goal nets_rerouted of $(CHANGE_CONFIG) from the change's plan"

# The changed top's sign-off on the partition's views, and the project scripts on the changed
# top. The scripts that read a sign-off folder a level take the changed top's as the top's.
# The stage margins compare the changed top's routing with the release's placement and clock
# tree, which the change keeps.
CHANGE_TOP_SCRIPTS ?= scripts/check_scan scripts/check_xprop scripts/check_clock scripts/check_flat_timing \
                      scripts/check_interface
CHANGE_OTHER_SCRIPTS ?= scripts/check_rc scripts/check_stage_margin scripts/check_utilization scripts/check_tech
CHANGE_SCRIPT_ARGS := --top-dir $(CHANGE_TOP) --signoff-out build/signoff/fce_$(CHANGE) --design $(CHANGE_DIR)/design.json \
                      --cluster-views $(VIEWS_CLUSTER)
CHANGE_SCRIPT_ENV := TOP_DEF=$(abspath $(CHANGE_TOP)/final.def) SIGNOFF_OUT=$(abspath $(CHANGE_SIGNOFF_OUT))

define change_signoff_links
	mkdir -p $(CHANGE_SIGNOFF_OUT)
	ln -sfn ../signoff/fce_cluster $(CHANGE_SIGNOFF_OUT)/fce_cluster
	ln -sfn ../signoff/fce_$(CHANGE) $(CHANGE_SIGNOFF_OUT)/fce
endef

change-signoff: $(CHANGE_TOP)/final.def $(CHANGE_TOP)/final.gds $(CHANGE_TOP)/synth.v $(CHANGE_TREE)/applied
	$(change_signoff_links)
	failed=; \
	signoff run $(CHANGE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D cluster_views=$(VIEWS_CLUSTER) \
	    || failed="$$failed fce_$(CHANGE)"; \
	$(FLOORPLAN_CHECK) $(CHANGE_SCRIPT_ARGS) --spares $(CHANGE_DIR)/spares.tsv || failed="$$failed $(FLOORPLAN_CHECK)"; \
	for script in $(CHANGE_TOP_SCRIPTS); do ./$$script $(CHANGE_SCRIPT_ARGS) || failed="$$failed $$script"; done; \
	for script in $(CHANGE_OTHER_SCRIPTS); do $(CHANGE_SCRIPT_ENV) ./$$script || failed="$$failed $$script"; done; \
	if [ -n "$$failed" ]; then echo "change $(CHANGE) failed:$$failed"; exit 1; fi

# The change's bench runs beside the released levels' in CI.
BENCH_RUNS += $(CHANGE):$(CHANGE_CONFIG)
bench: $(CHANGE_TREE)/applied
else
change-config change-signoff:
	@echo "$@: no change defined (eco/ holds no change folder with a design.json)"
	@exit 1
endif

# Hand-off: the top's layout and views, the partition's layout and timing views on sign-off's
# parasitics, and its constraints of each mode. With a change, the top is the changed top.
HANDOFF := build/handoff
HANDOFF_TOP ?= $(if $(CHANGE),$(CHANGE_TOP),build/fce)
HANDOFF_CLUSTER_VIEWS ?= $(VIEWS_CLUSTER)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_TOP_LAYOUT := fce.gds fce.def fce.v
HANDOFF_TOP_VIEWS := fce.lef $(HANDOFF_CORNERS:%=fce.%.lib) fce.spef $(HANDOFF_MODES:%=fce.%.sdc)
HANDOFF_CLUSTER_LAYOUT := fce_cluster.gds fce_cluster.v
HANDOFF_CLUSTER_VIEWS_FILES := fce_cluster.lef $(HANDOFF_CORNERS:%=fce_cluster.%.lib)
HANDOFF_CLUSTER_SDC := $(HANDOFF_MODES:%=fce_cluster.%.sdc)
HANDOFF_SPARES := fce.spares.tsv fce_cluster.spares.tsv
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_TOP_LAYOUT) $(HANDOFF_TOP_VIEWS) \
                   $(HANDOFF_CLUSTER_LAYOUT) $(HANDOFF_CLUSTER_VIEWS_FILES) fce_cluster.spef $(HANDOFF_CLUSTER_SDC) \
                   $(HANDOFF_SPARES))

# Names that the manifest gives: the run that made the files that change, as in runs/runs.csv,
# and the change that the files carry. Each file is marked unchanged, changed or new against
# the manifest of the release before: 3.0 for release 3.1, 3.1 for a change on it.
HANDOFF_RUN ?= unnamed
HANDOFF_CHANGE ?= $(if $(CHANGE),metal-only change $(CHANGE) on release $(RELEASE_BASE),store control repair$(comma) a new mask set)
HANDOFF_PREVIOUS ?= $(if $(CHANGE),runs/release-$(RELEASE_BASE).manifest.tsv,runs/release-3.0.manifest.tsv)

.PHONY: handoff handoff-check
handoff: $(HANDOFF)/MANIFEST.tsv $(HANDOFF)/LAYOUT.tsv

# Accuracy of the partition's timing view against flat timing, on sign-off's parasitics and
# the hand-off's top
handoff-check:
ifneq ($(CHANGE),)
	$(change_signoff_links)
	SIGNOFF_OUT=$(abspath $(CHANGE_SIGNOFF_OUT)) scripts/check_abstract
else
	scripts/check_abstract
endif

$(HANDOFF_TOP_LAYOUT:%=$(HANDOFF)/%): $(HANDOFF)/fce.%: $(HANDOFF_TOP)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CLUSTER_LAYOUT:%=$(HANDOFF)/%): $(HANDOFF)/fce_cluster.%: build/fce_cluster/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_VIEWS:%=$(HANDOFF)/%): $(HANDOFF)/%: $(HANDOFF_TOP)/abstract/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CLUSTER_VIEWS_FILES:%=$(HANDOFF)/%): $(HANDOFF)/%: $(HANDOFF_CLUSTER_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The spare cells of each level as the layout made them, for the next metal-only change. Each
# level's table is written by its global placement stage.
$(PNR_CLUSTER)/reports/spares.tsv $(PNR_TOP)/reports/spares.tsv: %/reports/spares.tsv: %/3_gplace.odb ;

$(HANDOFF)/fce_cluster.spares.tsv: build/fce_cluster/reports/spares.tsv build/fce_cluster/final.def
	@mkdir -p $(@D)
	cp $< $@

# A change's table marks the spares that it uses and gives their nets.
HANDOFF_TOP_SPARES ?= $(if $(CHANGE),$(CHANGE_DIR)/spares.tsv,build/fce/reports/spares.tsv)

$(HANDOFF)/fce.spares.tsv: $(HANDOFF_TOP_SPARES) $(HANDOFF_TOP)/final.def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/fce_cluster.spef: build/fce_cluster/abstract/fce_cluster.spef
	@mkdir -p $(@D)
	cp $< $@

# The partition's constraints of each mode, as written on its routed layout, behind a
# header that gives each port budget, its split of the cycle and its origin in the source SDC
$(HANDOFF_CLUSTER_SDC:%=$(HANDOFF)/%): $(HANDOFF)/fce_cluster.%.sdc: build/fce_cluster/abstract/fce_cluster.%.sdc \
        constraints/fce_cluster.sdc flow/handoff/partition_sdc.py
	@mkdir -p $(@D)
	python3 flow/handoff/partition_sdc.py $* constraints/fce_cluster.sdc $< > $@

# The manifest is written on every call. A file that is unchanged keeps the run and commit
# of the call that delivered it.
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF_PREVIOUS) flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py --previous $(HANDOFF_PREVIOUS) --change '$(HANDOFF_CHANGE)' \
	    '$(HANDOFF_RUN)' $@ $(HANDOFF_FILES)

# Checksums of the layout that the hand-off does not carry: the routed databases, the
# partition's DEF and the partition views that the top's layout read
HANDOFF_LAYOUT := fce.odb=top:database:$(HANDOFF_TOP)/6_final.odb \
                  fce_cluster.odb=partition:database:build/fce_cluster/6_final.odb \
                  fce_cluster.def=partition:DEF:build/fce_cluster/final.def \
                  $(foreach corner,slow typ fast,fce_cluster.flow.$(corner).lib=partition:Liberty:build/fce_cluster/abstract/fce_cluster.$(corner).lib)

$(HANDOFF)/LAYOUT.tsv: $(HANDOFF_TOP)/6_final.odb build/fce_cluster/6_final.odb build/fce_cluster/final.def \
        $(foreach corner,slow typ fast,build/fce_cluster/abstract/fce_cluster.$(corner).lib) flow/handoff/layout_sums.py FORCE
	@mkdir -p $(@D)
	python3 flow/handoff/layout_sums.py '$(HANDOFF_RUN)' $@ $(foreach item,$(HANDOFF_LAYOUT),'$(item)')

.PHONY: clean
clean:
	rm -rf build/tech build/tech-new build/fce_cluster build/fce build/signoff-ci build/signoff build/model $(HANDOFF)

# Pictures of the README, redrawn from the routed levels
PICTURES := build/pictures

.PHONY: readme-pictures
readme-pictures: doc/images/fce_routed.png doc/images/fce_cluster_routed.png doc/images/fce_spine_congestion.png \
        doc/images/fce_cluster_congestion.png doc/images/fce_spares.png doc/images/fce_cluster_spares.png

doc/images/fce_routed.png: $(PNR_TOP)/final.png
	cp $< $@

# Partition: placement with the wires hidden beside the routing, supplies hidden in both
doc/images/fce_cluster_routed.png: $(PNR_CLUSTER)/final.def flow/common/picture_views.tcl flow/common/join_pictures.py
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PNR_KIT_LEFS)" PICTURE_DEF=$< PICTURE_RESOLUTION=1.7 \
	    PICTURE_PLACEMENT=$(PICTURES)/fce_cluster_placement.png PICTURE_ROUTING=$(PICTURES)/fce_cluster_routing.png \
	    openroad -exit -no_init flow/common/picture_views.tcl > $(PICTURES)/fce_cluster.log 2>&1 \
	    || { tail $(PICTURES)/fce_cluster.log; exit 1; }
	klayout -zz -r flow/common/join_pictures.py -rd out=$@ \
	    -rd pictures="$(PICTURES)/fce_cluster_placement.png $(PICTURES)/fce_cluster_routing.png" \
	    >> $(PICTURES)/fce_cluster.log 2>&1 || { tail $(PICTURES)/fce_cluster.log; exit 1; }

# Global-route overflow and placement of each level with its spare cells marked,
# from the congestion report that the global-route stage writes beside its database.
# $(1) picture, $(2) level folder, $(3) LEFs, $(4) report or nothing, $(5) more options
define congestion_picture
	@mkdir -p $(PICTURES)
	klayout -zz -r flow/common/congestion.py $(if $(4),-rd report=$(4)) -rd def=$(2)/final.def \
	    -rd lefs="$(3)" -rd skip="sg13g2_fill_*" -rd mark="spare_*" $(5) -rd out=$(1) \
	    > $(PICTURES)/$(notdir $(1)).log 2>&1 || { tail $(PICTURES)/$(notdir $(1)).log; exit 1; }
	@grep -h "^congestion:" $(PICTURES)/$(notdir $(1)).log
endef

PICTURE_TOP_LEFS := $(PNR_KIT_LEFS) $(abspath $(PNR_CLUSTER)/abstract/fce_cluster.lef)
PICTURE_CLUSTER := -rd height=1375.14 -rd strips=1 -rd width=560

doc/images/fce_spine_congestion.png: $(PNR_TOP)/5_grt.odb $(PNR_TOP)/final.def $(PNR_CLUSTER)/abstract/fce_cluster.lef \
        flow/common/congestion.py
	$(call congestion_picture,$@,$(PNR_TOP),$(PICTURE_TOP_LEFS),$(PNR_TOP)/reports/5_grt.congestion.rpt)

doc/images/fce_spares.png: $(PNR_TOP)/final.def $(PNR_CLUSTER)/abstract/fce_cluster.lef flow/common/congestion.py
	$(call congestion_picture,$@,$(PNR_TOP),$(PICTURE_TOP_LEFS),)

doc/images/fce_cluster_congestion.png: $(PNR_CLUSTER)/5_grt.odb $(PNR_CLUSTER)/final.def flow/common/congestion.py
	$(call congestion_picture,$@,$(PNR_CLUSTER),$(PNR_KIT_LEFS),$(PNR_CLUSTER)/reports/5_grt.congestion.rpt,$(PICTURE_CLUSTER))

doc/images/fce_cluster_spares.png: $(PNR_CLUSTER)/final.def flow/common/congestion.py
	$(call congestion_picture,$@,$(PNR_CLUSTER),$(PNR_KIT_LEFS),,$(PICTURE_CLUSTER))

# A change on the release's routed top, after the names that it uses
include tools/change.mk
