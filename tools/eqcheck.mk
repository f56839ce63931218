# Equivalence of the partition's last CI netlist with its RTL, by eqcheck

EQ_LEVEL   ?= fce_cluster
EQ_DESIGN  ?= designs/fce_cluster.json
EQ_NETLIST ?= $(CLUSTER_PLACED_NETLIST)
EQ_STAGES  ?= build/$(EQ_LEVEL)/synth_stages
EQ_DIR     ?= build/$(EQ_LEVEL)/eqcheck
EQ_BUDGET_S ?= 1200
EQ_RUN := $(realpath build)/$(patsubst build/%,%,$(EQ_DIR))/run

# Registers that may go unread
# The spare flops sit on the scan chains and nothing else reads them, so with scan_en held at
# 0 they are unread, and only they may be. eqcheck's own key for this (unread: spare) is one
# word for every register, belongs to its reset check and wants the control rule off, so the
# job leaves it out. scripts/unread_registers.py lists the unread registers instead, and
# fails any whose name this pattern does not match.
EQ_UNREAD ?= spare_*_flop
EQ_UNREAD_CHECK := scripts/unread_registers.py scripts/spare_chains.py

EQ_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS := $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQ_RTL  := $(call design_files,$(EQ_DESIGN))

.PHONY: equivalence
equivalence: $(EQ_DIR)/pass

EQ_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

$(EQ_DIR)/inputs.hash: private STAMP_TEXT = $(EQ_VERSION) $(SYNTH_VERSION) $(EQ_BUDGET_S) $(EQ_UNREAD)
$(EQ_DIR)/inputs.hash: $(EQ_NETLIST) $(EQ_STAGES)/ladder.txt $(EQ_DESIGN) $(EQ_RTL) $(EQ_LIBS) $(EQ_UNREAD_CHECK) \
        tools/eqcheck.mk FORCE
	$(stamp)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/ with copies of its inputs one folder below.
# The RTL ties scan_out low, so the scan outputs leave the reference and a copy of the netlist,
# and scan_en is held at 0.
$(EQ_DIR)/pass: $(EQ_DIR)/inputs.hash
	@rm -rf $(EQ_RUN) $@
	@mkdir -p $(EQ_RUN)/in
	cp $(EQ_LIBS) $(EQ_RUN)/in/
	cp -r $(EQ_STAGES) $(EQ_RUN)/in/stages
	gatesyn ref --top $(EQ_LEVEL) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_RUN)/in/findings.txt -o $(EQ_RUN)/in/ref.v $(EQ_RTL) > $(EQ_RUN)/ref.log 2>&1 \
	    || { tail -20 $(EQ_RUN)/ref.log; exit 1; }
	perl -0pe 's/(module\s+\Q$(EQ_LEVEL)\E\s*\()([^;]*?)\)\s*;/$$1 . join(",", grep { !\/^\s*scan_out\s*$$\/ } split(\/,\/, $$2)) . ");"/e; s/\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_RUN)/in/net.v
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(EQ_LEVEL)'"; \
	   echo "verilog_design2_top: '$(EQ_LEVEL)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'in/$(notdir $(lib))'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "report_json: 'report.json'"; \
	   echo "threads: 4"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; } > $(EQ_RUN)/job.yaml
	cd $(EQ_RUN) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status on $(EQ_NETLIST), only 0 passes"; exit 1; fi
	python3 scripts/unread_registers.py $(EQ_NETLIST) '$(EQ_UNREAD)' > $(EQ_RUN)/unread.log 2>&1; \
	    status=$$?; cat $(EQ_RUN)/unread.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: unread registers other than $(EQ_UNREAD) in $(EQ_NETLIST)"; exit 1; fi
	cp $(EQ_DIR)/inputs.hash $@
