# SPARE CELLS
# Release 1.3 is the 4.8 GS/s grade laid out again with groups of spare cells, so that later
# changes can be made in metal alone. It shares the grade's synthesis netlist and constraints,
# and adds its own settings and the spare placement after the first global placement.
SPARE_DIR := build/spare
SPARE_SETTINGS := flow/spare_settings.tcl
SPARE_CONFIG := signoff/$(DESIGN)_spare.toml
SPARE_NETLIST := $(FAST_DIR)/flow/synth/$(DESIGN).v

SPARE_VARIABLES = FLOW_BUILD=$(SPARE_DIR)/flow BACK_DIR=$(SPARE_DIR)/back HANDOFF_DIR=$(SPARE_DIR)/handoff \
	RTL_FILES="$(FAST_RTL_FILES)" SDC_FILES="$(FAST_SDC_FILES)" SYNTH_NETLIST=$(SPARE_NETLIST) \
	GRADE_FILES="$(FAST_SETTINGS) $(SPARE_SETTINGS) flow/spare.tcl flow/spare_mix.csv" \
	BACK_SETTINGS="flow/settings.tcl $(FAST_SDC_FILES) $(FAST_SETTINGS) $(SPARE_SETTINGS)" SIGNOFF_CONFIG=$(SPARE_CONFIG)
SPARE_ENVIRONMENT = CONSTRAINTS_DIR=$(FAST_CONSTRAINTS) GRADE_SETTINGS=$(SPARE_SETTINGS) SYNTH_NETLIST=$(SPARE_NETLIST)
spare_make = $(SPARE_ENVIRONMENT) $(MAKE) --no-print-directory $(SPARE_VARIABLES)

.PHONY: spare-place spare-ci-flow spare-backend spare-handoff spare-checks spare-equiv spare-check-lef \
	spare-check-plan spare-check-base spare-base-digest spare-function spare-signoff

# FLOW
spare-place: fast-synth
	$(spare_make) place

# CI runs the flow through global placement with the spares, their check, the equivalence proof,
# the early sign-off and the floorplan check.
spare-ci-flow: spare-place
	python3 scripts/spare_check.py $(SPARE_DIR)/flow/3_place.def $(SPARE_CHECK_OPTIONS)
	$(call prove_equal,$(SPARE_DIR)/flow/3_place.v,$(FAST_DIR)/flow/synth.files,$(SPARE_DIR)/flow/equiv)
	signoff run $(SPARE_CONFIG) --early $(SPARE_DIR)/flow/3_place.def
	python3 scripts/check_floorplan.py $(SPARE_DIR)/flow/3_place.def

spare-backend: spare-place
	$(spare_make) backend

spare-handoff: spare-backend
	HANDOFF_TARGET="make spare-handoff" HANDOFF_LOG_DIR=$(SPARE_DIR)/back $(spare_make) handoff

# CHECKS OF RELEASE 1.3
# Every own check of the grade runs on 1.3, with the LEF abstract held to release 1.1's and the
# layout held to the spare plan.
SPARE_CELL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SPARE_CHECK_OPTIONS = --mix flow/spare_mix.csv --settings $(SPARE_SETTINGS) --lef $(SPARE_CELL_LEFS)
SPARE_CHECK_VARIABLES = CHECK_DIR=$(SPARE_DIR)/checks CHECK_LAYOUT=$(SPARE_DIR)/back/6_final.odb \
	CHECK_DEF=$(SPARE_DIR)/back/6_final.def CHECK_NETLIST=$(SPARE_DIR)/handoff/$(DESIGN).v \
	CHECK_SPEF=$(SPARE_DIR)/handoff/$(DESIGN)_CORNER.spef CHECK_VIEW=$(SPARE_DIR)/handoff/$(DESIGN)_CORNER.lib \
	CHECK_VIEW_SDC=$(SPARE_DIR)/handoff/$(DESIGN)_func_CORNER.sdc CHECK_SYNTH=$(SPARE_NETLIST)

spare-checks: spare-check-plan spare-check-base spare-check-lef spare-equiv
	$(spare_make) -k $(SPARE_CHECK_VARIABLES) checks check-floorplan

spare-check-plan:
	python3 scripts/spare_check.py $(SPARE_DIR)/back/6_final.def $(SPARE_CHECK_OPTIONS)

# A metal-only change must start from release 1.3's layout as released. The digests of its
# placement and supply wiring are written from the release run's DEF and committed.
spare-check-base:
	python3 scripts/base_digest.py $(SPARE_DIR)/back/6_final.def --check flow/spare_base.txt

spare-base-digest:
	python3 scripts/base_digest.py $(SPARE_DIR)/back/6_final.def --write flow/spare_base.txt

spare-check-lef:
	python3 scripts/lef_match.py $(ECO_HANDOFF)/$(DESIGN).lef $(SPARE_DIR)/handoff/$(DESIGN).lef

spare-check-%:
	$(spare_make) $(SPARE_CHECK_VARIABLES) check-$*

spare-leakage-%:
	$(spare_make) $(SPARE_CHECK_VARIABLES) leakage-$*

spare-equiv: $(SPARE_DIR)/handoff/MANIFEST.txt
	$(call prove_equal,$(SPARE_DIR)/handoff/$(DESIGN).v,$(FAST_DIR)/flow/synth.files,$(SPARE_DIR)/equiv)

# SIGN-OFF OF RELEASE 1.3
SIGNOFF_SPARE_OPTIONS ?=

spare-function: fast-sources
	signoff run $(SPARE_CONFIG) --only $(SIGNOFF_FUNCTION)

spare-signoff: spare-handoff eco-handoff
	signoff run $(SPARE_CONFIG) $(SIGNOFF_SPARE_OPTIONS); status=$$?; $(MAKE) -k spare-checks || status=1; exit $$status
