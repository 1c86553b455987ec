# SPEED GRADE 4.8 GS/S
# Release 1.1's function with clk_adc at 1.2 GHz. The grade runs release 1.0's flow in a build
# folder of its own, on release 1.1's patched sources and constraints that differ from the
# release's in the clk_adc period only.
FAST_DIR := build/fast
FAST_PERIOD := 833.3
FAST_CONSTRAINTS := $(FAST_DIR)/constraints
FAST_SDC_FILES := $(addprefix $(FAST_CONSTRAINTS)/,$(notdir $(SDC_FILES)))
FAST_SETTINGS := flow/fast_settings.tcl
FAST_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
FAST_CONFIG := signoff/$(DESIGN)_fast.toml

FAST_VARIABLES = FLOW_BUILD=$(FAST_DIR)/flow BACK_DIR=$(FAST_DIR)/back HANDOFF_DIR=$(FAST_DIR)/handoff \
	RTL_FILES="$(FAST_RTL_FILES)" SDC_FILES="$(FAST_SDC_FILES)" GRADE_FILES=$(FAST_SETTINGS) \
	BACK_SETTINGS="flow/settings.tcl $(FAST_SDC_FILES) $(FAST_SETTINGS)" SIGNOFF_CONFIG=$(FAST_CONFIG)
FAST_ENVIRONMENT = CONSTRAINTS_DIR=$(FAST_CONSTRAINTS) GRADE_SETTINGS=$(FAST_SETTINGS) \
	SYNTH_SDC=$(FAST_CONSTRAINTS)/$(DESIGN)_func.sdc
fast_make = $(FAST_ENVIRONMENT) $(MAKE) --no-print-directory $(FAST_VARIABLES)

.PHONY: fast-sources fast-synth fast-place fast-ci-flow fast-backend fast-handoff fast-checks fast-equiv \
	fast-check-lef fast-function fast-signoff

# CONSTRAINTS
# Both modes' files are copied, and the functional one gets the grade's period. The copy fails
# unless exactly one line sets it.
$(FAST_CONSTRAINTS)/%.sdc: constraints/%.sdc flow/fast.mk
	@mkdir -p $(@D)
	@if [ "$*" = "$(DESIGN)_func" ]; then \
	  test "$$(grep -c '^set adc_period [0-9.]*$$' $<)" = 1 || { echo "$<: no single clk_adc period line"; exit 1; }; \
	  sed 's/^set adc_period [0-9.]*$$/set adc_period $(FAST_PERIOD)/' $< > $@; \
	else cp $< $@; fi

fast-sources: eco-sources $(FAST_SDC_FILES)

# FLOW
fast-synth: fast-sources
	$(fast_make) synth

fast-place: fast-sources
	$(fast_make) place

# CI runs the grade's flow through global placement, with its equivalence proof, early sign-off
# and floorplan check.
fast-ci-flow: fast-sources
	$(fast_make) ci-flow

fast-backend: fast-place
	$(fast_make) backend

fast-handoff: fast-backend
	HANDOFF_TARGET="make fast-handoff" HANDOFF_LOG_DIR=$(FAST_DIR)/back $(fast_make) handoff

# CHECKS OF THE GRADE
# Release 1.0's own checks run on the grade's layout and views, with its equivalence proof of
# the final netlist against the grade's RTL. The grade's LEF abstract must match release 1.1's
# for the drop-in.
FAST_CHECK_VARIABLES = CHECK_DIR=$(FAST_DIR)/checks CHECK_LAYOUT=$(FAST_DIR)/back/6_final.odb \
	CHECK_DEF=$(FAST_DIR)/back/6_final.def CHECK_NETLIST=$(FAST_DIR)/handoff/$(DESIGN).v \
	CHECK_SPEF=$(FAST_DIR)/handoff/$(DESIGN)_CORNER.spef CHECK_VIEW=$(FAST_DIR)/handoff/$(DESIGN)_CORNER.lib \
	CHECK_VIEW_SDC=$(FAST_DIR)/handoff/$(DESIGN)_func_CORNER.sdc CHECK_SYNTH=$(FAST_DIR)/flow/synth/$(DESIGN).v

fast-checks: fast-check-lef fast-equiv
	$(fast_make) -k $(FAST_CHECK_VARIABLES) checks check-floorplan

fast-check-lef:
	python3 scripts/lef_match.py $(ECO_HANDOFF)/$(DESIGN).lef $(FAST_DIR)/handoff/$(DESIGN).lef

fast-check-%:
	$(fast_make) $(FAST_CHECK_VARIABLES) check-$*

fast-leakage-%:
	$(fast_make) $(FAST_CHECK_VARIABLES) leakage-$*

fast-equiv: $(FAST_DIR)/handoff/MANIFEST.txt
	$(call prove_equal,$(FAST_DIR)/handoff/$(DESIGN).v,$(FAST_DIR)/flow/synth.files,$(FAST_DIR)/equiv)

# SIGN-OFF OF THE GRADE
SIGNOFF_FAST_OPTIONS ?=

fast-function: fast-sources
	signoff run $(FAST_CONFIG) --only $(SIGNOFF_FUNCTION)

fast-signoff: fast-handoff eco-handoff
	signoff run $(FAST_CONFIG) $(SIGNOFF_FAST_OPTIONS); status=$$?; $(MAKE) -k fast-checks || status=1; exit $$status
