ECO_DIR := build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_BACK := $(ECO_DIR)/back
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco-layout eco-backend eco-handoff eco-checks eco-equiv eco-frozen-list eco-frozen-check eco-release-bench eco-function eco-signoff

eco-sources: $(ECO_DIR)/sources.done
eco-synth: $(ECO_DIR)/synth/$(DESIGN).v
eco-layout: $(ECO_BACK)/5_3_eco.odb
eco-backend: eco-layout
	$(MAKE) --no-print-directory ECO_FINISH=1 BACK_DIR=$(ECO_BACK) HANDOFF_DIR=$(ECO_HANDOFF) -o $(ECO_BACK)/5_3_eco.odb gds picture views
eco-handoff: eco-backend
	HANDOFF_TARGET="make eco-handoff" HANDOFF_LOG_DIR=$(ECO_BACK) \
	  $(MAKE) --no-print-directory ECO_FINISH=1 BACK_DIR=$(ECO_BACK) HANDOFF_DIR=$(ECO_HANDOFF) -o $(ECO_BACK)/5_3_eco.odb handoff

# PATCHED SOURCES
# Release 1.0's sources are copied and the change's patches applied to the copy, so that the
# release itself stays as it is.
$(ECO_DIR)/stamps/sources: FORCE
	$(call input_stamp,$(RTL_FILES) $(wildcard tb/* model/*.py model/*.rst) $(ECO_PATCHES))

$(ECO_DIR)/sources.done: $(ECO_DIR)/stamps/sources
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis is repeated first, to record how it built each operator, and must
# give the release's netlist again. The patched RTL is then built like it, with the same script
# settings and constraints.
$(ECO_DIR)/release_synth/$(DESIGN).v: $(FLOW_BUILD)/synth/$(DESIGN).v tools/synth_eco.tcl
	@mkdir -p $(@D)
	$(call synthesize_like,$(ECO_DIR)/release_synth,$(FLOW_BUILD)/synth.files)
	cmp $@ $(FLOW_BUILD)/synth/$(DESIGN).v || { echo "the recorded synthesis differs from the release's netlist"; exit 1; }

$(ECO_DIR)/stamps/synth: $(ECO_DIR)/sources.done FORCE
	$(call input_stamp,$(ECO_RTL_FILES) tools/synth_eco.tcl $(SDC_FILES))

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/stamps/synth $(ECO_DIR)/release_synth/$(DESIGN).v
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_DIR)/synth.files
	$(call synthesize_like,$(ECO_DIR)/synth,$(ECO_DIR)/synth.files,$(ECO_DIR)/release_synth)
	@$(call synthesis_summary,$(ECO_DIR)/synth.log)

# CHANGED CONES
# An equivalence run with the registers cut open finds the register inputs whose logic
# changed; the new netlist's cones of these and of the new registers are then planned into the
# routed layout's netlist.
ECO_START_NETLIST := $(HANDOFF_DIR)/$(DESIGN).v

$(ECO_DIR)/compare/different.txt: $(ECO_DIR)/synth/$(DESIGN).v $(FLOW_BUILD)/synth/$(DESIGN).v scripts/eco_cones.py
	@mkdir -p $(@D)
	$(call compare_netlists,$(FLOW_BUILD)/synth/$(DESIGN).v,$(ECO_DIR)/synth/$(DESIGN).v,$(ECO_DIR)/compare)

$(ECO_DIR)/changes.tcl: $(ECO_DIR)/compare/different.txt $(ECO_START_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py plan $(FLOW_BUILD)/synth/$(DESIGN).v $(ECO_DIR)/synth/$(DESIGN).v \
	  $(ECO_START_NETLIST) $(FLOW_HOME)/platforms/asap7/lef $(ECO_DIR)/compare/different.txt $@ $(ECO_DIR)/changes.txt

# LAYOUT ECO
# The released routed database is the start; the script brings in the changed cones, places,
# clocks and stitches the new flops, repairs and routes incrementally. The later stages are
# the release's, run on the ECO's folders.
ifndef ECO_FINISH
$(ECO_DIR)/stamps/layout: $(ECO_DIR)/changes.tcl FORCE
	$(call input_stamp,$(BACK_DIR)/6_final.odb $(ECO_DIR)/changes.tcl flow/eco_change.tcl $(BACK_SETTINGS) tools/backend_tools.mk)

$(ECO_BACK)/5_3_eco.odb: $(ECO_DIR)/stamps/layout
	@mkdir -p $(ECO_BACK)
	@echo "eco_change: started $$(date +%T)"
	ECO_CHANGES=$(ECO_DIR)/changes.tcl ECO_REPAIR_OPTIONS="$(BACKEND_ECO_OPTIONS)" BACK_INPUT=$(BACK_DIR)/6_final.odb BACK_OUTPUT=$@ \
	  $(BACKEND_PNR) flow/eco_change.tcl > $(ECO_BACK)/5_3_eco.log 2>&1 || { tail -30 $(ECO_BACK)/5_3_eco.log; exit 1; }
	$(BACKEND_LOG_CHECK) $(ECO_BACK)/5_3_eco.log
	@grep -h "^ECO: \|^worst slack\|violations\|overflow" $(ECO_BACK)/5_3_eco.log || true
endif

# CHECKS OF THE ECO
# The project's own checks run on the ECO's layout, views and patched RTL, and its equivalence
# proof on the ECO's final netlist against the patched RTL.
ECO_CHECK_VARIABLES = CHECK_DIR=$(ECO_DIR)/checks CHECK_LAYOUT=$(ECO_BACK)/6_final.odb CHECK_DEF=$(ECO_BACK)/6_final.def \
	CHECK_NETLIST=$(ECO_HANDOFF)/$(DESIGN).v CHECK_SPEF=$(ECO_HANDOFF)/$(DESIGN)_CORNER.spef \
	CHECK_VIEW=$(ECO_HANDOFF)/$(DESIGN)_CORNER.lib CHECK_VIEW_SDC=$(ECO_HANDOFF)/$(DESIGN)_func_CORNER.sdc \
	CHECK_SYNTH=$(ECO_DIR)/synth/$(DESIGN).v RTL_FILES="$(ECO_RTL_FILES)"

eco-checks: eco-frozen-check eco-equiv eco-release-bench
	$(MAKE) --no-print-directory -k ECO_FINISH=1 $(ECO_CHECK_VARIABLES) checks

eco-leakage-%:
	$(MAKE) --no-print-directory ECO_FINISH=1 $(ECO_CHECK_VARIABLES) leakage-$*

eco-equiv: $(ECO_HANDOFF)/MANIFEST.txt
	$(call prove_equal,$(ECO_HANDOFF)/$(DESIGN).v,$(ECO_DIR)/synth.files,$(ECO_DIR)/equiv)

# The sign-off configuration lists the removed cells and the added registers as exceptions of
# the frozen layout; the list is written from the ECO's build and checked against it.
eco-frozen-list: $(ECO_BACK)/5_3_eco.odb
	python3 scripts/eco_frozen.py write signoff/$(DESIGN)_eco.toml $(ECO_BACK)/5_3_eco.removed.txt $(ECO_DIR)/changes.txt

eco-frozen-check: $(ECO_BACK)/5_3_eco.odb
	python3 scripts/eco_frozen.py check signoff/$(DESIGN)_eco.toml $(ECO_BACK)/5_3_eco.removed.txt $(ECO_DIR)/changes.txt

# SIGN-OFF OF THE ECO
SIGNOFF_ECO_OPTIONS ?=

eco-function: eco-sources
	signoff run signoff/$(DESIGN)_eco.toml --only $(SIGNOFF_FUNCTION)

eco-signoff: eco-handoff
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ECO_OPTIONS); status=$$?; $(MAKE) -k eco-checks || status=1; exit $$status

# The release's bench, unchanged, on the patched RTL: every run of release 1.0 must pass.
eco-release-bench: eco-sources
	signoff run signoff/$(DESIGN)_eco.toml -D design=eco/design_release_bench.json --only design,bench \
	  --out $(ECO_DIR)/release_bench
