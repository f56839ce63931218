# Synthesis of the partition and the top by gatesyn

SYNTH_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_KIT_FILES := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $(SYNTH_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                   $(SYNTH_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                   $(SYNTH_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# Partition parameters, such as HOT_ENTRIES=9 (empty: the RTL's defaults)
CLUSTER_PARAMETERS ?=

.PHONY: synth synth-cluster synth-top
synth: synth-cluster synth-top
synth-cluster: build/fce_cluster/synth.v
synth-top: build/fce/synth.v

build/fce_cluster/synth.hash: private STAMP_TEXT = $(SYNTH_VERSION) $(CLUSTER_PARAMETERS)
build/fce_cluster/synth.hash: tools/synth.tcl tools/synth.mk designs/fce_cluster.json constraints/fce_cluster.sdc \
        $(CLUSTER_RTL) $(SYNTH_KIT_FILES) $(TECH_FILES) $(SIGNOFF_SDC) FORCE
	$(stamp)

build/fce/synth.hash: private STAMP_TEXT = $(SYNTH_VERSION)
build/fce/synth.hash: tools/synth.tcl tools/synth.mk design.json constraints/fce.sdc \
        $(TOP_RTL) $(SYNTH_KIT_FILES) $(TECH_FILES) $(SIGNOFF_SDC) FORCE
	$(stamp)

build/fce_cluster/synth.v: build/fce_cluster/synth.hash
	gatesyn tools/synth.tcl fce_cluster designs/fce_cluster.json $(@D) $(CLUSTER_PARAMETERS) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-04[0-2]\|Error" $(@D)/synth.log || true
	@cat $(@D)/synth_counts.rpt

build/fce/synth.v: build/fce/synth.hash
	gatesyn tools/synth.tcl fce design.json $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-04[0-2]\|Error" $(@D)/synth.log || true
	@cat $(@D)/synth_counts.rpt

# Stages that guide the equivalence check
build/fce_cluster/synth_stages/ladder.txt: build/fce_cluster/synth.v ;
