# POWER RECOVERY
# Release 1.5 is the 4.8 GS/s grade laid out again at lower power, with release 1.4's function.
# Its sources are release 1.4's with the change's patches applied to a copy. It has a synthesis
# of its own with the grade's constraints, and follows release 1.3's flow and spare plan.
LOW_DIR := build/low
LOW_SOURCES := $(LOW_DIR)/src
LOW_PATCHES := low/rtl.patch low/tb.patch
LOW_RTL_FILES = $(addprefix $(LOW_SOURCES)/,$(RTL_FILES))
LOW_CONFIG := signoff/$(DESIGN)_low.toml
LOW_SETTINGS := flow/low_settings.tcl
LOW_FLOW := $(LOW_DIR)/flow
LOW_NETLIST := $(LOW_FLOW)/synth/$(DESIGN).v
LOW_BACK := $(LOW_DIR)/back
LOW_HANDOFF := $(LOW_DIR)/handoff

LOW_VARIABLES = FLOW_BUILD=$(LOW_FLOW) BACK_DIR=$(LOW_BACK) HANDOFF_DIR=$(LOW_HANDOFF) \
	RTL_FILES="$(LOW_RTL_FILES)" SDC_FILES="$(FAST_SDC_FILES)" \
	GRADE_FILES="$(FAST_SETTINGS) $(SPARE_SETTINGS) $(LOW_SETTINGS) flow/spare.tcl flow/spare_mix.csv" \
	BACK_SETTINGS="flow/settings.tcl $(FAST_SDC_FILES) $(FAST_SETTINGS) $(SPARE_SETTINGS) $(LOW_SETTINGS)" \
	SIGNOFF_CONFIG=$(LOW_CONFIG)
LOW_ENVIRONMENT = CONSTRAINTS_DIR=$(FAST_CONSTRAINTS) GRADE_SETTINGS=$(LOW_SETTINGS) \
	SYNTH_SDC=$(FAST_CONSTRAINTS)/$(DESIGN)_func.sdc
low_make = $(LOW_ENVIRONMENT) $(MAKE) --no-print-directory $(LOW_VARIABLES)

.PHONY: low-sources low-synth low-place low-ci-flow low-backend low-handoff low-checks low-check-plan low-sram-paths \
	low-check-base low-base-digest low-check-lef low-check-power low-equiv low-power low-function low-signoff

# PATCHED SOURCES
$(LOW_DIR)/stamps/sources: FORCE
	$(call input_stamp,$(RTL_FILES) $(wildcard tb/* model/*.py model/*.rst) $(ECO_PATCHES) $(METAL_PATCHES) \
	  $(LOW_PATCHES))

$(LOW_DIR)/sources.done: $(LOW_DIR)/stamps/sources $(METAL_DIR)/sources.done
	rm -rf $(LOW_SOURCES)
	mkdir -p $(LOW_SOURCES)
	cp -r $(METAL_SOURCES)/. $(LOW_SOURCES)/
	for patch in $(LOW_PATCHES); do patch -s -p1 -d $(LOW_SOURCES) < $$patch || exit 1; done
	touch $@

low-sources: $(LOW_DIR)/sources.done fast-sources

# FLOW
# Synthesis, floorplan and placement with the spare groups follow the grade's scripts, so that
# the layout keeps the grade's pins, outline and spare plan.
low-synth: low-sources
	$(low_make) synth

low-place: low-sources
	$(low_make) place

# CI runs the flow through global placement with the spare check, the equivalence proof, the
# early sign-off and the floorplan check.
low-ci-flow: low-place
	python3 scripts/spare_check.py $(LOW_FLOW)/3_place.def $(SPARE_CHECK_OPTIONS)
	$(call prove_equal,$(LOW_FLOW)/3_place.v,$(LOW_FLOW)/synth.files,$(LOW_FLOW)/equiv)
	signoff run $(LOW_CONFIG) --early $(LOW_FLOW)/3_place.def
	python3 scripts/check_floorplan.py $(LOW_FLOW)/3_place.def

low-backend: low-place
	$(low_make) backend

low-handoff: low-backend
	HANDOFF_TARGET="make low-handoff" HANDOFF_LOG_DIR=$(LOW_BACK) $(low_make) handoff

# CHECKS OF RELEASE 1.5
# Every own check of release 1.3 runs on 1.5, with the spare plan and no spare used, the LEF
# abstract held to release 1.1's, and the final netlist proved equal to the changed RTL.
LOW_CHECK_VARIABLES = CHECK_DIR=$(LOW_DIR)/checks CHECK_LAYOUT=$(LOW_BACK)/6_final.odb \
	CHECK_DEF=$(LOW_BACK)/6_final.def CHECK_NETLIST=$(LOW_HANDOFF)/$(DESIGN).v \
	CHECK_SPEF=$(LOW_HANDOFF)/$(DESIGN)_CORNER.spef CHECK_VIEW=$(LOW_HANDOFF)/$(DESIGN)_CORNER.lib \
	CHECK_VIEW_SDC=$(LOW_HANDOFF)/$(DESIGN)_func_CORNER.sdc CHECK_SYNTH=$(LOW_NETLIST)

low-checks: low-check-plan low-check-base low-check-lef low-check-power low-sram-paths low-equiv low-sources
	$(low_make) -k $(LOW_CHECK_VARIABLES) checks check-floorplan

low-check-plan:
	python3 scripts/spare_check.py $(LOW_BACK)/6_final.def $(SPARE_CHECK_OPTIONS)

# Release 1.5 is the base of later metal-only changes. The digests of its placement and supply
# wiring are written from the release's DEF and committed.
low-check-base:
	python3 scripts/base_digest.py $(LOW_BACK)/6_final.def --release 1.5 --check flow/low_base.txt

low-base-digest:
	python3 scripts/base_digest.py $(LOW_BACK)/6_final.def --release 1.5 --write flow/low_base.txt

low-check-lef:
	python3 scripts/lef_match.py $(ECO_HANDOFF)/$(DESIGN).lef $(LOW_HANDOFF)/$(DESIGN).lef

low-check-%:
	$(low_make) $(LOW_CHECK_VARIABLES) check-$*

low-leakage-%:
	$(low_make) $(LOW_CHECK_VARIABLES) leakage-$*

low-equiv: $(LOW_HANDOFF)/MANIFEST.txt
	$(call prove_equal,$(LOW_HANDOFF)/$(DESIGN).v,$(LOW_FLOW)/synth.files,$(LOW_DIR)/equiv)

# POWER FIGURES OF RELEASE 1.5
# The same figures as release 1.4's, with its sign-off run as the before column.
LOW_SIGNOFF_DIR ?= build/signoff/$(DESIGN)_low

low-power: low-sources
	$(low_make) $(LOW_CHECK_VARIABLES) CHECK_SIGNOFF=$(LOW_SIGNOFF_DIR) CHECK_SIGNOFF_BEFORE=$(METAL_SIGNOFF_DIR) \
	  CHECK_BENCH_DIR=$(LOW_SOURCES)/tb power-figures

# POWER BOUNDS
# Leakage at SS may not rise above release 1.4's 1.157 mW, and power over the write cycles of
# one capture not by more than 2% over release 1.4's. The same runs give both layouts' figures.
# Leakage is read from the DEF, so that a planted fault in it is seen.
LOW_LEAKAGE_MAX := 1.157
LOW_CAPTURE_RISE_MAX := 2.0

low-check-power: low-sources metal-sources
	$(low_make) $(LOW_CHECK_VARIABLES) CHECK_LAYOUT=$(LOW_BACK)/6_final.def CHECK_BENCH_DIR=$(LOW_SOURCES)/tb \
	  leakage-ss power-capture
	$(metal_check_make) CHECK_BENCH_DIR=$(METAL_SOURCES)/tb power-capture
	python3 scripts/power_limits.py --leakage $(LOW_DIR)/checks/power/leakage_ss.log --leakage-max $(LOW_LEAKAGE_MAX) \
	  --capture $(LOW_DIR)/checks/power/capture/power.log --capture-before $(METAL_DIR)/checks/power/capture/power.log \
	  --rise-max $(LOW_CAPTURE_RISE_MAX)

# SIGN-OFF OF RELEASE 1.5
SIGNOFF_LOW_OPTIONS ?=

low-function: low-sources
	signoff run $(LOW_CONFIG) --only $(SIGNOFF_FUNCTION)

low-signoff: low-handoff metal-handoff eco-handoff low-sources
	signoff run $(LOW_CONFIG) $(SIGNOFF_LOW_OPTIONS); status=$$?; $(MAKE) -k low-checks || status=1; exit $$status

# SRAM PATHS OF RELEASE 1.5
# Setup and hold at the SRAM pins behind the new macro gates, at SS and FF, on the macro's
# typical-only view.
low-sram-paths: low-sram-paths-ss low-sram-paths-ff

low-sram-paths-%: $(LOW_HANDOFF)/MANIFEST.txt
	@mkdir -p $(LOW_DIR)/checks/paths
	@$(LOW_ENVIRONMENT) $(call check_timing,scripts/sram_paths.tcl,$(LOW_DIR)/checks/paths/sram_$*.log,CHECK_CORNER=$* \
	  CHECK_LAYOUT=$(LOW_BACK)/6_final.odb CHECK_SPEF=$(LOW_HANDOFF)/$(DESIGN)_$*.spef)
