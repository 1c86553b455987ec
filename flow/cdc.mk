# HANDSHAKE FIX
# Release 1.6 mends the APB crossing in metal alone on release 1.5's routed layout: after a reset
# of clk_apb the slave raises no request while the clk_adc side still holds a command. Its
# sources are release 1.5's with the change's patches applied to a copy.
CDC_DIR := build/cdc
CDC_SOURCES := $(CDC_DIR)/src
CDC_PATCHES := $(wildcard cdc/rtl.patch cdc/tb.patch)
CDC_RTL_FILES = $(addprefix $(CDC_SOURCES)/,$(RTL_FILES))
CDC_CONFIG := signoff/$(DESIGN)_cdc.toml
CDC_BACK := $(CDC_DIR)/back
CDC_HANDOFF := $(CDC_DIR)/handoff
CDC_START := $(LOW_BACK)/6_final
CDC_CONSTRAINTS := $(CDC_DIR)/constraints
CDC_SDC_FILES := $(addprefix $(CDC_CONSTRAINTS)/,$(notdir $(SDC_FILES)))

.PHONY: cdc-sources cdc-constraints cdc-synth cdc-reference cdc-plan cdc-layout cdc-backend cdc-handoff cdc-masks \
	cdc-compare cdc-checks cdc-check-plan cdc-check-base cdc-check-lef cdc-check-table cdc-check-power cdc-equiv \
	cdc-sram-paths cdc-power cdc-function cdc-signoff

# PATCHED SOURCES
$(CDC_DIR)/stamps/sources: FORCE
	$(call input_stamp,$(RTL_FILES) $(wildcard tb/* model/*.py model/*.rst) $(ECO_PATCHES) $(METAL_PATCHES) \
	  $(LOW_PATCHES) $(CDC_PATCHES))

$(CDC_DIR)/sources.done: $(CDC_DIR)/stamps/sources $(LOW_DIR)/sources.done
	rm -rf $(CDC_SOURCES)
	mkdir -p $(CDC_SOURCES)
	cp -r $(LOW_SOURCES)/. $(CDC_SOURCES)/
	for patch in $(CDC_PATCHES); do patch -s -p1 -d $(CDC_SOURCES) < $$patch || exit 1; done
	touch $@

cdc-sources: $(CDC_DIR)/sources.done fast-sources

# CONSTRAINTS
# The grade's constraints, with the bound of the new synchronizer added to the crossings. Its
# first stage is a spare flop, named as the layout names it.
cdc-constraints: $(CDC_SDC_FILES)

$(CDC_CONSTRAINTS)/$(DESIGN)_crossings.sdc: $(FAST_CONSTRAINTS)/$(DESIGN)_crossings.sdc cdc/crossings.sdc
	@mkdir -p $(@D)
	cat $^ > $@

$(CDC_CONSTRAINTS)/%.sdc: $(FAST_CONSTRAINTS)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS OF THE CHANGED RTL
# Release 1.5's synthesis is repeated first, to record how it built each operator, and must give
# its netlist again. The changed RTL is then built like it; the project's equivalence proof
# takes that netlist's stages and register names.
CDC_ENVIRONMENT = CONSTRAINTS_DIR=$(CDC_CONSTRAINTS) GRADE_SETTINGS=$(LOW_SETTINGS) \
	SYNTH_SDC=$(FAST_CONSTRAINTS)/$(DESIGN)_func.sdc

cdc-synth: $(CDC_DIR)/synth/$(DESIGN).v

$(CDC_DIR)/stamps/release_synth: low-synth FORCE
	$(call input_stamp,$(LOW_NETLIST) tools/synth_eco.tcl)

$(CDC_DIR)/release_synth/$(DESIGN).v: $(CDC_DIR)/stamps/release_synth
	@mkdir -p $(@D)
	$(LOW_ENVIRONMENT) $(call synthesize_like,$(CDC_DIR)/release_synth,$(LOW_FLOW)/synth.files)
	cmp $@ $(LOW_NETLIST) || { echo "the recorded synthesis differs from release 1.5's netlist"; exit 1; }

$(CDC_DIR)/stamps/synth: $(CDC_DIR)/sources.done FORCE
	$(call input_stamp,$(CDC_RTL_FILES) tools/synth_eco.tcl $(FAST_SDC_FILES))

$(CDC_DIR)/synth/$(DESIGN).v: $(CDC_DIR)/stamps/synth $(CDC_DIR)/release_synth/$(DESIGN).v
	@mkdir -p $(@D)
	@printf '%s\n' $(CDC_RTL_FILES) > $(CDC_DIR)/synth.files
	$(LOW_ENVIRONMENT) $(call synthesize_like,$(CDC_DIR)/synth,$(CDC_DIR)/synth.files,$(CDC_DIR)/release_synth)
	@$(call synthesis_summary,$(CDC_DIR)/synth.log)

# EQUIVALENCE REFERENCE
# Release 1.5's synthesized netlist with the change applied by the same pin queries as in the
# layout, as for release 1.4.
cdc-reference: $(CDC_DIR)/reference/$(DESIGN).v

$(CDC_DIR)/stamps/reference: low-synth FORCE
	$(call input_stamp,cdc/change.csv flow/spare_mix.csv scripts/metal_reference.py $(LOW_NETLIST))

$(CDC_DIR)/reference/$(DESIGN).v: $(CDC_DIR)/stamps/reference
	@mkdir -p $(@D)
	python3 scripts/metal_reference.py cdc/change.csv $(LOW_NETLIST) --mix flow/spare_mix.csv --out $@

# CHANGE PLAN
cdc-plan: $(CDC_DIR)/connections.csv

$(CDC_DIR)/stamps/plan: low-backend FORCE
	$(call input_stamp,cdc/change.csv flow/spare_mix.csv scripts/metal_plan.py $(CDC_START).def)

$(CDC_DIR)/connections.csv $(CDC_DIR)/cdc_spares.rst &: $(CDC_DIR)/stamps/plan
	python3 scripts/metal_plan.py cdc/change.csv $(CDC_START).def --mix flow/spare_mix.csv \
	  --connections $(CDC_DIR)/connections.csv --report $(CDC_DIR)/spares_used.csv --table $(CDC_DIR)/cdc_spares.rst \
	  --made-by "make cdc-plan"

cdc-check-table: $(CDC_DIR)/cdc_spares.rst
	@cmp -s $(CDC_DIR)/cdc_spares.rst doc/cdc_spares.rst \
	  || { diff $(CDC_DIR)/cdc_spares.rst doc/cdc_spares.rst | head -20; echo "doc/cdc_spares.rst differs from the built table $(CDC_DIR)/cdc_spares.rst"; exit 1; }
	@echo "doc/cdc_spares.rst equals the built table"

# METAL-ONLY LAYOUT
# Release 1.5's routed database with the spares joined and the touched nets routed, by the
# stage of release 1.4.
cdc-layout: $(CDC_BACK)/6_final.odb

# The plan is rewritten whenever its inputs change, so the layout follows its content alone.
$(CDC_DIR)/stamps/layout: low-backend $(CDC_DIR)/connections.csv FORCE
	$(call input_stamp,$(CDC_START).odb flow/metal.tcl flow/settings.tcl $(CDC_DIR)/connections.csv)

ifneq ($(BACK_DIR),$(CDC_BACK))
$(CDC_BACK)/6_final.odb: $(CDC_DIR)/stamps/layout
	@mkdir -p $(CDC_BACK)
	BACK_INPUT=$(CDC_START).odb BACK_OUTPUT=$@ METAL_CONNECTIONS=$(CDC_DIR)/connections.csv \
	  $(BACKEND_PNR) flow/metal.tcl > $(CDC_BACK)/6_final.log 2>&1 || { tail -30 $(CDC_BACK)/6_final.log; exit 1; }
	$(BACKEND_LOG_CHECK) $(CDC_BACK)/6_final.log
	@grep -h "^metal: \|violations" $(CDC_BACK)/6_final.log
endif

cdc-compare:
	python3 scripts/metal_compare.py $(CDC_START).def $(CDC_BACK)/6_final.def --connections $(CDC_DIR)/connections.csv

# GDS, VIEWS AND HAND-OFF SET
CDC_BACK_VARIABLES = FLOW_BUILD=$(CDC_DIR)/flow BACK_DIR=$(CDC_BACK) HANDOFF_DIR=$(CDC_HANDOFF) \
	SDC_FILES="$(CDC_SDC_FILES)" BACK_SETTINGS="flow/settings.tcl $(CDC_SDC_FILES) $(FAST_SETTINGS) $(SPARE_SETTINGS) $(LOW_SETTINGS)"
cdc_back_make = $(CDC_ENVIRONMENT) $(MAKE) --no-print-directory $(CDC_BACK_VARIABLES) -o $(CDC_BACK)/6_final.odb

cdc-backend: cdc-layout cdc-constraints
	$(cdc_back_make) gds picture views

cdc-handoff: cdc-backend cdc-masks cdc-reference cdc-sources
	HANDOFF_TARGET="make cdc-handoff" HANDOFF_LOG_DIR=$(CDC_BACK) $(cdc_back_make) handoff

# MASKS THAT DIFFER FROM RELEASE 1.5
cdc-masks: cdc-backend
	@$(MAKE) --no-print-directory $(CDC_HANDOFF)/$(DESIGN)_masks.txt

$(CDC_DIR)/stamps/masks: low-backend FORCE
	$(call input_stamp,$(CDC_BACK)/6_final.gds $(LOW_BACK)/6_final.gds scripts/mask_diff.py)

$(CDC_HANDOFF)/$(DESIGN)_masks.txt: $(CDC_DIR)/stamps/masks
	@mkdir -p $(@D)
	$(MASK_PYTHON) scripts/mask_diff.py $(LOW_BACK)/6_final.gds $(CDC_BACK)/6_final.gds \
	  --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $@ | tail -1

# CHECKS OF RELEASE 1.6
# Every own check of release 1.5 runs on 1.6. The spare check judges the used spares by the
# change's list, the layout must still carry release 1.5's placement and supply wiring, only the
# touched nets may have new wires, and the final netlist is proved equal to the changed RTL.
CDC_CHECK_VARIABLES = CHECK_DIR=$(CDC_DIR)/checks CHECK_LAYOUT=$(CDC_BACK)/6_final.odb \
	CHECK_DEF=$(CDC_BACK)/6_final.def CHECK_NETLIST=$(CDC_HANDOFF)/$(DESIGN).v \
	CHECK_SPEF=$(CDC_HANDOFF)/$(DESIGN)_CORNER.spef CHECK_VIEW=$(CDC_HANDOFF)/$(DESIGN)_CORNER.lib \
	CHECK_VIEW_SDC=$(CDC_HANDOFF)/$(DESIGN)_func_CORNER.sdc CHECK_SYNTH=$(CDC_DIR)/reference/$(DESIGN).v
cdc_check_make = $(CDC_ENVIRONMENT) $(MAKE) --no-print-directory $(CDC_BACK_VARIABLES) $(CDC_CHECK_VARIABLES) \
	RTL_FILES="$(CDC_RTL_FILES)"

cdc-checks: cdc-check-plan cdc-check-base cdc-check-lef cdc-check-table cdc-compare cdc-check-power cdc-sram-paths \
	cdc-equiv cdc-sources
	$(cdc_check_make) -k checks
	$(cdc_check_make) CHECK_DIR=$(CDC_DIR)/checks/final CHECK_SYNTH=$(CDC_HANDOFF)/$(DESIGN).v check-reset

cdc-check-plan:
	python3 scripts/spare_check.py $(CDC_BACK)/6_final.def $(SPARE_CHECK_OPTIONS) --used cdc/change.csv

cdc-check-base:
	python3 scripts/base_digest.py $(CDC_BACK)/6_final.def --release 1.5 --check flow/low_base.txt

cdc-check-lef:
	python3 scripts/lef_match.py $(ECO_HANDOFF)/$(DESIGN).lef $(CDC_HANDOFF)/$(DESIGN).lef

cdc-check-%:
	$(cdc_check_make) check-$*

cdc-leakage-%:
	$(cdc_check_make) leakage-$*

# The equivalence checker finds the new registers by the names that the changed RTL's synthesis
# gives them (cdc/registers.csv).
cdc-equiv: $(CDC_HANDOFF)/MANIFEST.txt cdc-synth
	$(call prove_equal,$(CDC_HANDOFF)/$(DESIGN).v,$(CDC_DIR)/synth.files,$(CDC_DIR)/equiv,cdc/registers.csv)

# POWER BOUNDS
# Release 1.5's bounds: leakage at SS at most release 1.4's, capture power at most 2% above it.
cdc-check-power: cdc-sources metal-sources
	$(cdc_check_make) CHECK_LAYOUT=$(CDC_BACK)/6_final.def CHECK_BENCH_DIR=$(CDC_SOURCES)/tb leakage-ss power-capture
	$(metal_check_make) CHECK_BENCH_DIR=$(METAL_SOURCES)/tb power-capture
	python3 scripts/power_limits.py --leakage $(CDC_DIR)/checks/power/leakage_ss.log --leakage-max $(LOW_LEAKAGE_MAX) \
	  --capture $(CDC_DIR)/checks/power/capture/power.log --capture-before $(METAL_DIR)/checks/power/capture/power.log \
	  --rise-max $(LOW_CAPTURE_RISE_MAX)

# Setup and hold at the SRAM pins behind the macro gates, at SS and FF.
cdc-sram-paths: cdc-sram-paths-ss cdc-sram-paths-ff

cdc-sram-paths-%: $(CDC_HANDOFF)/MANIFEST.txt
	@mkdir -p $(CDC_DIR)/checks/paths
	@$(CDC_ENVIRONMENT) $(call check_timing,scripts/sram_paths.tcl,$(CDC_DIR)/checks/paths/sram_$*.log,CHECK_CORNER=$* \
	  CHECK_LAYOUT=$(CDC_BACK)/6_final.odb CHECK_SPEF=$(CDC_HANDOFF)/$(DESIGN)_$*.spef)

# POWER FIGURES OF RELEASE 1.6
CDC_SIGNOFF_DIR ?= build/signoff/$(DESIGN)_cdc

cdc-power: cdc-sources
	$(cdc_check_make) CHECK_SIGNOFF=$(CDC_SIGNOFF_DIR) CHECK_SIGNOFF_BEFORE=$(LOW_SIGNOFF_DIR) \
	  CHECK_BENCH_DIR=$(CDC_SOURCES)/tb power-figures

# SIGN-OFF OF RELEASE 1.6
SIGNOFF_CDC_OPTIONS ?=

cdc-function: cdc-sources
	signoff run $(CDC_CONFIG) --only $(SIGNOFF_FUNCTION)

cdc-signoff: cdc-handoff eco-handoff low-handoff cdc-sources
	signoff run $(CDC_CONFIG) $(SIGNOFF_CDC_OPTIONS); status=$$?; $(MAKE) -k cdc-checks || status=1; exit $$status
