# REQUEST CROSSING FIX
# Release 1.7 mends the APB request crossing in metal alone on release 1.6's routed layout: the
# clk_adc side takes a request only when three samples agree and the APB side's request word is
# live, and the level held into clk_apb also covers a request that has been seen. Its sources
# are release 1.6's with the change's patches applied to a copy.
REQUEST_DIR := build/request
REQUEST_SOURCES := $(REQUEST_DIR)/src
REQUEST_PATCHES := $(wildcard request/rtl.patch request/tb.patch)
REQUEST_RTL_FILES = $(addprefix $(REQUEST_SOURCES)/,$(RTL_FILES))
REQUEST_CONFIG := signoff/$(DESIGN)_request.toml
REQUEST_BACK := $(REQUEST_DIR)/back
REQUEST_HANDOFF := $(REQUEST_DIR)/handoff
REQUEST_START := $(CDC_BACK)/6_final
REQUEST_CONSTRAINTS := $(REQUEST_DIR)/constraints
REQUEST_SDC_FILES := $(addprefix $(REQUEST_CONSTRAINTS)/,$(notdir $(SDC_FILES)))
REQUEST_CHANGES := cdc/change.csv request/change.csv

.PHONY: request-sources request-constraints request-synth request-reference request-plan request-layout \
	request-backend request-handoff request-masks request-compare request-checks request-check-plan \
	request-check-base request-check-lef request-check-table request-check-power request-equiv \
	request-sram-paths request-power request-function request-signoff

# PATCHED SOURCES
$(REQUEST_DIR)/stamps/sources: FORCE
	$(call input_stamp,$(RTL_FILES) $(wildcard tb/* model/*.py model/*.rst) $(ECO_PATCHES) $(METAL_PATCHES) \
	  $(LOW_PATCHES) $(CDC_PATCHES) $(REQUEST_PATCHES))

$(REQUEST_DIR)/sources.done: $(REQUEST_DIR)/stamps/sources $(CDC_DIR)/sources.done
	rm -rf $(REQUEST_SOURCES)
	mkdir -p $(REQUEST_SOURCES)
	cp -r $(CDC_SOURCES)/. $(REQUEST_SOURCES)/
	for patch in $(REQUEST_PATCHES); do patch -s -p1 -d $(REQUEST_SOURCES) < $$patch || exit 1; done
	touch $@

request-sources: $(REQUEST_DIR)/sources.done fast-sources

# CONSTRAINTS
# Release 1.6's constraints, with the bound of the live flag's path into clk_adc added to the
# crossings. The flag is a spare flop, named as the layout names it.
request-constraints: $(REQUEST_SDC_FILES)

$(REQUEST_CONSTRAINTS)/$(DESIGN)_crossings.sdc: $(CDC_CONSTRAINTS)/$(DESIGN)_crossings.sdc request/crossings.sdc
	@mkdir -p $(@D)
	cat $^ > $@

$(REQUEST_CONSTRAINTS)/%.sdc: $(CDC_CONSTRAINTS)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS OF THE CHANGED RTL
# Built like release 1.5's recorded synthesis, as for release 1.6; the equivalence proof takes
# this netlist's stages and register names.
REQUEST_ENVIRONMENT = CONSTRAINTS_DIR=$(REQUEST_CONSTRAINTS) GRADE_SETTINGS=$(LOW_SETTINGS) \
	SYNTH_SDC=$(FAST_CONSTRAINTS)/$(DESIGN)_func.sdc

request-synth: $(REQUEST_DIR)/synth/$(DESIGN).v

$(REQUEST_DIR)/stamps/synth: $(REQUEST_DIR)/sources.done FORCE
	$(call input_stamp,$(REQUEST_RTL_FILES) tools/synth_eco.tcl $(FAST_SDC_FILES))

$(REQUEST_DIR)/synth/$(DESIGN).v: $(REQUEST_DIR)/stamps/synth $(CDC_DIR)/release_synth/$(DESIGN).v
	@mkdir -p $(@D)
	@printf '%s\n' $(REQUEST_RTL_FILES) > $(REQUEST_DIR)/synth.files
	$(LOW_ENVIRONMENT) $(call synthesize_like,$(REQUEST_DIR)/synth,$(REQUEST_DIR)/synth.files,$(CDC_DIR)/release_synth)
	@$(call synthesis_summary,$(REQUEST_DIR)/synth.log)

# EQUIVALENCE REFERENCE
# Release 1.6's reference netlist with this change applied by the same pin queries as in the
# layout.
request-reference: $(REQUEST_DIR)/reference/$(DESIGN).v

$(REQUEST_DIR)/stamps/reference: cdc-reference FORCE
	$(call input_stamp,request/change.csv flow/spare_mix.csv scripts/metal_reference.py $(CDC_DIR)/reference/$(DESIGN).v)

$(REQUEST_DIR)/reference/$(DESIGN).v: $(REQUEST_DIR)/stamps/reference
	@mkdir -p $(@D)
	python3 scripts/metal_reference.py request/change.csv $(CDC_DIR)/reference/$(DESIGN).v --mix flow/spare_mix.csv \
	  --out $@

# CHANGE PLAN
request-plan: $(REQUEST_DIR)/connections.csv

$(REQUEST_DIR)/stamps/plan: cdc-layout FORCE
	$(call input_stamp,request/change.csv flow/spare_mix.csv scripts/metal_plan.py $(REQUEST_START).def)

$(REQUEST_DIR)/connections.csv $(REQUEST_DIR)/request_spares.rst &: $(REQUEST_DIR)/stamps/plan
	python3 scripts/metal_plan.py request/change.csv $(REQUEST_START).def --mix flow/spare_mix.csv \
	  --connections $(REQUEST_DIR)/connections.csv --report $(REQUEST_DIR)/spares_used.csv \
	  --table $(REQUEST_DIR)/request_spares.rst --made-by "make request-plan"

request-check-table: $(REQUEST_DIR)/request_spares.rst
	@cmp -s $(REQUEST_DIR)/request_spares.rst doc/request_spares.rst \
	  || { diff $(REQUEST_DIR)/request_spares.rst doc/request_spares.rst | head -20; echo "doc/request_spares.rst differs from the built table $(REQUEST_DIR)/request_spares.rst"; exit 1; }
	@echo "doc/request_spares.rst equals the built table"

# METAL-ONLY LAYOUT
# Release 1.6's routed database with the spares joined and the touched nets routed, by the
# stage of releases 1.4 and 1.6. The touched nets stay on M2 to M5, so that M6 and M7 keep
# release 1.6's masks.
REQUEST_TOP_LAYER := M5

request-layout: $(REQUEST_BACK)/6_final.odb

$(REQUEST_DIR)/stamps/layout: cdc-layout $(REQUEST_DIR)/connections.csv FORCE
	$(call input_stamp,$(REQUEST_START).odb flow/metal.tcl flow/settings.tcl $(REQUEST_DIR)/connections.csv \
	  flow/request.mk)

ifneq ($(BACK_DIR),$(REQUEST_BACK))
$(REQUEST_BACK)/6_final.odb: $(REQUEST_DIR)/stamps/layout
	@mkdir -p $(REQUEST_BACK)
	BACK_INPUT=$(REQUEST_START).odb BACK_OUTPUT=$@ METAL_CONNECTIONS=$(REQUEST_DIR)/connections.csv \
	  METAL_TOP_LAYER=$(REQUEST_TOP_LAYER) $(BACKEND_PNR) flow/metal.tcl > $(REQUEST_BACK)/6_final.log 2>&1 || { tail -30 $(REQUEST_BACK)/6_final.log; exit 1; }
	$(BACKEND_LOG_CHECK) $(REQUEST_BACK)/6_final.log
	@grep -h "^metal: \|violations" $(REQUEST_BACK)/6_final.log
endif

request-compare:
	python3 scripts/metal_compare.py $(REQUEST_START).def $(REQUEST_BACK)/6_final.def \
	  --connections $(REQUEST_DIR)/connections.csv

# GDS, VIEWS AND HAND-OFF SET
REQUEST_BACK_VARIABLES = FLOW_BUILD=$(REQUEST_DIR)/flow BACK_DIR=$(REQUEST_BACK) HANDOFF_DIR=$(REQUEST_HANDOFF) \
	SDC_FILES="$(REQUEST_SDC_FILES)" \
	BACK_SETTINGS="flow/settings.tcl $(REQUEST_SDC_FILES) $(FAST_SETTINGS) $(SPARE_SETTINGS) $(LOW_SETTINGS)"
request_back_make = $(REQUEST_ENVIRONMENT) $(MAKE) --no-print-directory $(REQUEST_BACK_VARIABLES) \
	-o $(REQUEST_BACK)/6_final.odb

request-backend: request-layout request-constraints
	$(request_back_make) gds picture views

request-handoff: request-backend request-masks request-reference request-sources
	HANDOFF_TARGET="make request-handoff" HANDOFF_LOG_DIR=$(REQUEST_BACK) $(request_back_make) handoff

# MASKS THAT DIFFER FROM RELEASE 1.6
request-masks: request-backend
	@$(MAKE) --no-print-directory $(REQUEST_HANDOFF)/$(DESIGN)_masks.txt

$(REQUEST_DIR)/stamps/masks: cdc-backend FORCE
	$(call input_stamp,$(REQUEST_BACK)/6_final.gds $(CDC_BACK)/6_final.gds scripts/mask_diff.py)

$(REQUEST_HANDOFF)/$(DESIGN)_masks.txt: $(REQUEST_DIR)/stamps/masks
	@mkdir -p $(@D)
	$(MASK_PYTHON) scripts/mask_diff.py $(CDC_BACK)/6_final.gds $(REQUEST_BACK)/6_final.gds \
	  --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $@ | tail -1

# CHECKS OF RELEASE 1.7
# Every own check of release 1.6 runs on 1.7. The spare check judges the used spares by both
# changes' lists, the layout must still carry release 1.5's placement and supply wiring, only
# the touched nets may differ from release 1.6's wiring, and the final netlist is proved equal
# to the changed RTL.
REQUEST_CHECK_VARIABLES = CHECK_DIR=$(REQUEST_DIR)/checks CHECK_LAYOUT=$(REQUEST_BACK)/6_final.odb \
	CHECK_DEF=$(REQUEST_BACK)/6_final.def CHECK_NETLIST=$(REQUEST_HANDOFF)/$(DESIGN).v \
	CHECK_SPEF=$(REQUEST_HANDOFF)/$(DESIGN)_CORNER.spef CHECK_VIEW=$(REQUEST_HANDOFF)/$(DESIGN)_CORNER.lib \
	CHECK_VIEW_SDC=$(REQUEST_HANDOFF)/$(DESIGN)_func_CORNER.sdc CHECK_SYNTH=$(REQUEST_DIR)/reference/$(DESIGN).v
request_check_make = $(REQUEST_ENVIRONMENT) $(MAKE) --no-print-directory $(REQUEST_BACK_VARIABLES) \
	$(REQUEST_CHECK_VARIABLES) RTL_FILES="$(REQUEST_RTL_FILES)"

request-checks: request-check-plan request-check-base request-check-lef request-check-table request-compare \
	request-check-power request-sram-paths request-equiv request-sources
	$(request_check_make) -k checks
	$(request_check_make) CHECK_DIR=$(REQUEST_DIR)/checks/final CHECK_SYNTH=$(REQUEST_HANDOFF)/$(DESIGN).v check-reset

request-check-plan:
	python3 scripts/spare_check.py $(REQUEST_BACK)/6_final.def $(SPARE_CHECK_OPTIONS) --used $(REQUEST_CHANGES)

request-check-base:
	python3 scripts/base_digest.py $(REQUEST_BACK)/6_final.def --release 1.5 --check flow/low_base.txt

request-check-lef:
	python3 scripts/lef_match.py $(ECO_HANDOFF)/$(DESIGN).lef $(REQUEST_HANDOFF)/$(DESIGN).lef

request-check-%:
	$(request_check_make) check-$*

request-leakage-%:
	$(request_check_make) leakage-$*

# The equivalence checker finds the new registers by the names that the changed RTL's synthesis
# gives them (request/registers.csv).
request-equiv: $(REQUEST_HANDOFF)/MANIFEST.txt request-synth
	$(call prove_equal,$(REQUEST_HANDOFF)/$(DESIGN).v,$(REQUEST_DIR)/synth.files,$(REQUEST_DIR)/equiv,request/registers.csv)

# POWER BOUNDS
# Release 1.5's bounds: leakage at SS at most release 1.4's, capture power at most 2% above it.
request-check-power: request-sources metal-sources
	$(request_check_make) CHECK_LAYOUT=$(REQUEST_BACK)/6_final.def CHECK_BENCH_DIR=$(REQUEST_SOURCES)/tb leakage-ss \
	  power-capture
	$(metal_check_make) CHECK_BENCH_DIR=$(METAL_SOURCES)/tb power-capture
	python3 scripts/power_limits.py --leakage $(REQUEST_DIR)/checks/power/leakage_ss.log \
	  --leakage-max $(LOW_LEAKAGE_MAX) --capture $(REQUEST_DIR)/checks/power/capture/power.log \
	  --capture-before $(METAL_DIR)/checks/power/capture/power.log --rise-max $(LOW_CAPTURE_RISE_MAX)

# Setup and hold at the SRAM pins behind the macro gates, at SS and FF.
request-sram-paths: request-sram-paths-ss request-sram-paths-ff

request-sram-paths-%: $(REQUEST_HANDOFF)/MANIFEST.txt
	@mkdir -p $(REQUEST_DIR)/checks/paths
	@$(REQUEST_ENVIRONMENT) $(call check_timing,scripts/sram_paths.tcl,$(REQUEST_DIR)/checks/paths/sram_$*.log,CHECK_CORNER=$* \
	  CHECK_LAYOUT=$(REQUEST_BACK)/6_final.odb CHECK_SPEF=$(REQUEST_HANDOFF)/$(DESIGN)_$*.spef)

# POWER FIGURES OF RELEASE 1.7
REQUEST_SIGNOFF_DIR ?= build/signoff/$(DESIGN)_request

request-power: request-sources
	$(request_check_make) CHECK_SIGNOFF=$(REQUEST_SIGNOFF_DIR) CHECK_SIGNOFF_BEFORE=$(CDC_SIGNOFF_DIR) \
	  CHECK_BENCH_DIR=$(REQUEST_SOURCES)/tb power-figures

# SIGN-OFF OF RELEASE 1.7
SIGNOFF_REQUEST_OPTIONS ?=

request-function: request-sources
	signoff run $(REQUEST_CONFIG) --only $(SIGNOFF_FUNCTION)

request-signoff: request-handoff eco-handoff cdc-handoff request-sources
	signoff run $(REQUEST_CONFIG) $(SIGNOFF_REQUEST_OPTIONS); status=$$?; $(MAKE) -k request-checks || status=1; \
	  exit $$status

# TRANSFER LENGTH
# Plain transfers on release 1.6's RTL and on the changed RTL, over 20 phases of clk_adc at both
# of its periods: no transfer may take more wait states than before.
REQUEST_WAITS_DIR := $(REQUEST_DIR)/checks/waits
REQUEST_WAITS_PERIODS := 0.8333 0.8889

request-waits: request-sources cdc-sources
	@mkdir -p $(REQUEST_WAITS_DIR)
	@python3 scripts/cell_models.py $(REQUEST_WAITS_DIR)/cells.v $$(grep -ho "[A-Za-z0-9]*_ASAP7_75t_[A-Z]*" $(RTL_FILES) | sort -u)
	@for release in cdc request; do \
	  printf '%s\n' $(REQUEST_WAITS_DIR)/cells.v sim/fakeram_256x64.sv $(addprefix build/$$release/src/,$(RTL_FILES)) \
	    scripts/transfer_waits_tb.sv > $(REQUEST_WAITS_DIR)/$$release.f; \
	done
	@for period in $(REQUEST_WAITS_PERIODS); do for release in cdc request; do \
	  $(call check_simulation,transfer_waits_tb,$(REQUEST_WAITS_DIR)/$$release.f,$(REQUEST_WAITS_DIR)/$${release}_$$period.log,+period_ns=$$period) \
	    || exit 1; \
	done; done
	python3 scripts/transfer_waits.py $(foreach period,$(REQUEST_WAITS_PERIODS),$(REQUEST_WAITS_DIR)/cdc_$(period).log \
	  $(REQUEST_WAITS_DIR)/request_$(period).log)
