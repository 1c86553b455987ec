DESIGN = kokyu_lin
FLOW_BUILD = build/flow
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

include tools/tools.mk

.PHONY: all synth floorplan place trials equiv early check-floorplan ci-flow ci function signoff clean-flow FORCE
all: place

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs or the tool versions change, so a
# stage is redone for a real change and never for a new date alone.
define input_stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SDC_FILES)

$(FLOW_BUILD)/stamps/synth: FORCE
	$(call input_stamp,$(SYNTH_INPUTS))

$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(FLOW_BUILD)/synth.files
	$(call synthesize,$(FLOW_BUILD)/synth,$(FLOW_BUILD)/synth.files)
	@$(call synthesis_summary,$(FLOW_BUILD)/synth.log)

synth: $(FLOW_BUILD)/synth/$(DESIGN).v

# Trial builds for the choice of FIR_TAPS; only these pass the parameter.
TRIAL_TAPS = 2 3 4

trials: $(foreach taps,$(TRIAL_TAPS),$(FLOW_BUILD)/trial_$(taps)/$(DESIGN).v)
	@for taps in $(TRIAL_TAPS); do printf 'FIR_TAPS %s: ' $$taps; head -2 $(FLOW_BUILD)/trial_$$taps/results.txt | tail -1; done

$(FLOW_BUILD)/trial_%/$(DESIGN).v: $(FLOW_BUILD)/stamps/synth
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(FLOW_BUILD)/trial_$*.files
	$(call synthesize,$(FLOW_BUILD)/trial_$*,$(FLOW_BUILD)/trial_$*.files,$*)

# FLOORPLAN, PINS, GRID AND SCAN FLOPS
SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN).v
FLOORPLAN_INPUTS = flow/setup.tcl flow/settings.tcl $(GRADE_FILES) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
	flow/scan_swap.tcl flow/pin_order.csv $(SDC_FILES) $(SYNTH_NETLIST)

$(FLOW_BUILD)/stamps/floorplan: $(SYNTH_NETLIST) FORCE
	$(call input_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/2_floorplan.def: $(FLOW_BUILD)/stamps/floorplan
	$(call run_layout,flow/floorplan.tcl,$(FLOW_BUILD)/2_floorplan.log)
	@grep -h "^Outline\|^SRAM\|^Lane\|^Shared\|^Channel\|^Scan:\|^Pins:" $(FLOW_BUILD)/2_floorplan.log

floorplan: $(FLOW_BUILD)/2_floorplan.def

# GLOBAL PLACEMENT AND SCAN CHAINS
PLACE_INPUTS = flow/setup.tcl flow/settings.tcl $(GRADE_FILES) flow/place.tcl flow/scan_stitch.tcl $(SDC_FILES) \
	$(FLOW_BUILD)/2_floorplan.def

$(FLOW_BUILD)/stamps/place: $(FLOW_BUILD)/2_floorplan.def FORCE
	$(call input_stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.v &: $(FLOW_BUILD)/stamps/place
	$(call run_layout,flow/place.tcl,$(FLOW_BUILD)/3_place.log)
	@cat $(FLOW_BUILD)/reports/place_summary.txt

place: $(FLOW_BUILD)/3_place.def

# CHECKS
equiv: $(FLOW_BUILD)/3_place.def
	$(call prove_equal,$(FLOW_BUILD)/3_place.v,$(FLOW_BUILD)/synth.files,$(FLOW_BUILD)/equiv)

early: $(FLOW_BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def

check-floorplan: $(FLOW_BUILD)/3_place.def
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/3_place.def

ci-flow: place equiv early check-floorplan

# CONTINUOUS INTEGRATION
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

function:
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_FUNCTION)

ci: function eco-function ci-flow request-function low-ci-flow

# SIGN-OFF
# The whole run judges the routed layout; the project's own checks follow it, and both run
# even when the other fails, so that every miss is seen. Release 1.0 is signed off first, then
# the ECO of release 1.1 on its database, then the 4.8 GS/s grade, its layout with spare cells,
# the metal-only change on that layout, the grade laid out again at lower power, and the two
# metal-only mends of the APB crossing on that layout.
SIGNOFF_OPTIONS ?=

signoff: backend handoff eco-handoff fast-handoff spare-handoff metal-handoff low-handoff low-sources cdc-handoff \
	cdc-sources request-handoff request-sources
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_OPTIONS); status=$$?; $(MAKE) -k checks || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ECO_OPTIONS) || status=1; $(MAKE) -k eco-checks || status=1; \
	signoff run $(FAST_CONFIG) $(SIGNOFF_FAST_OPTIONS) || status=1; $(MAKE) -k fast-checks || status=1; \
	signoff run $(SPARE_CONFIG) $(SIGNOFF_SPARE_OPTIONS) || status=1; $(MAKE) -k spare-checks || status=1; \
	signoff run $(METAL_CONFIG) $(SIGNOFF_METAL_OPTIONS) || status=1; $(MAKE) -k metal-checks || status=1; \
	signoff run $(LOW_CONFIG) $(SIGNOFF_LOW_OPTIONS) || status=1; $(MAKE) -k low-checks || status=1; \
	signoff run $(CDC_CONFIG) $(SIGNOFF_CDC_OPTIONS) || status=1; $(MAKE) -k cdc-checks || status=1; \
	signoff run $(REQUEST_CONFIG) $(SIGNOFF_REQUEST_OPTIONS) || status=1; $(MAKE) -k request-checks || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)

FORCE:

include scripts/checks.mk
-include flow/backend.mk
include flow/eco_change.mk
include flow/fast.mk
include flow/spare.mk
include flow/metal.mk
include flow/low.mk
include flow/cdc.mk
include flow/request.mk
