# Partition constraints for the hand-off, written by laypnr

# This include is read ahead of pnr.mk, so its paths are spelled out.
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_LOGS := build/handoff/logs

# One session a mode on the routed partition: the SDC is read on extracted
# wires at the slow and fast corners, and written with the reference pin that
# stands for the mean clock arrival. The log stays out of the partition's folder.
$(HANDOFF_SDC_MODES:%=build/fce_cluster/abstract/fce_cluster.%.sdc): build/fce_cluster/abstract/fce_cluster.%.sdc: \
        build/fce_cluster/6_final.odb flow/common/abstract.tcl flow/common/setup.tcl flow/common/route.tcl \
        constraints/fce_cluster.sdc $(TECH_FILES) $(SIGNOFF_SDC) tools/handoff.mk
	@mkdir -p $(HANDOFF_SDC_LOGS)
	TECH_SETUP=$(abspath build/tech/setup.tcl) LEVEL=fce_cluster SDC=$(abspath constraints/fce_cluster.sdc) \
	RESULTS=$(abspath build/fce_cluster) CLUSTER_RESULTS=$(abspath build/fce_cluster) \
	SIGNOFF_MODE=$* ABSTRACT_VIEW=sdc THREADS=$(HANDOFF_SDC_THREADS) \
	laypnr -exit flow/common/abstract.tcl > $(HANDOFF_SDC_LOGS)/fce_cluster.sdc_$*.log 2>&1 \
	    || { tail -30 $(HANDOFF_SDC_LOGS)/fce_cluster.sdc_$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no SDC written, see $(HANDOFF_SDC_LOGS)/fce_cluster.sdc_$*.log"; exit 1; }
