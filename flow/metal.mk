# METAL-ONLY CHANGE
# Release 1.4 changes the dither scaling's hold rule on release 1.3's routed layout, in metal
# alone. Its sources are release 1.1's with the change's patches applied to a copy.
METAL_DIR := build/metal
METAL_SOURCES := $(METAL_DIR)/src
METAL_PATCHES := metal/rtl.patch metal/model.patch metal/tb.patch
METAL_RTL_FILES = $(addprefix $(METAL_SOURCES)/,$(RTL_FILES))
METAL_CONFIG := signoff/$(DESIGN)_metal.toml

.PHONY: metal-sources metal-synth metal-function metal-vectors metal-plan metal-layout metal-backend \
	metal-handoff metal-masks metal-reference metal-signoff metal-compare metal-checks metal-check-plan metal-check-base metal-check-lef metal-check-table metal-equiv metal-paths metal-power

METAL_BACK := $(METAL_DIR)/back
METAL_HANDOFF := $(METAL_DIR)/handoff
METAL_START := $(SPARE_DIR)/back/6_final

# The change reads release 1.3's layout and the grade's netlist, so the stamps of those
# inputs first make the releases that build them.

# PATCHED SOURCES
$(METAL_DIR)/stamps/sources: FORCE
	$(call input_stamp,$(RTL_FILES) $(wildcard tb/* model/*.py model/*.rst) $(ECO_PATCHES) $(METAL_PATCHES))

$(METAL_DIR)/sources.done: $(METAL_DIR)/stamps/sources $(ECO_DIR)/sources.done
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r $(ECO_SOURCES)/. $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCES) < $$patch || exit 1; done
	touch $@

metal-sources: $(METAL_DIR)/sources.done fast-sources

# SYNTHESIS OF THE CHANGED RTL
# The grade's synthesis is repeated first, to record how it built each operator, and must give
# the grade's netlist again. The changed RTL is then built like it, so that the sign-off's
# equivalence check meets the layout's multipliers in the same form. This netlist is the
# reference of that check; the layout keeps release 1.3's cells and takes the change from the
# spares.
metal-synth: $(METAL_DIR)/synth/$(DESIGN).v

$(METAL_DIR)/stamps/release_synth: fast-synth FORCE
	$(call input_stamp,$(FAST_DIR)/flow/synth/$(DESIGN).v tools/synth_eco.tcl)

$(METAL_DIR)/release_synth/$(DESIGN).v: $(METAL_DIR)/stamps/release_synth
	@mkdir -p $(@D)
	$(FAST_ENVIRONMENT) $(call synthesize_like,$(METAL_DIR)/release_synth,$(FAST_DIR)/flow/synth.files)
	cmp $@ $(FAST_DIR)/flow/synth/$(DESIGN).v || { echo "the recorded synthesis differs from the grade's netlist"; exit 1; }

$(METAL_DIR)/stamps/synth: $(METAL_DIR)/sources.done FORCE
	$(call input_stamp,$(METAL_RTL_FILES) tools/synth_eco.tcl $(FAST_SDC_FILES))

$(METAL_DIR)/synth/$(DESIGN).v: $(METAL_DIR)/stamps/synth $(METAL_DIR)/release_synth/$(DESIGN).v
	@mkdir -p $(@D)
	@printf '%s\n' $(METAL_RTL_FILES) > $(METAL_DIR)/synth.files
	$(FAST_ENVIRONMENT) $(call synthesize_like,$(METAL_DIR)/synth,$(METAL_DIR)/synth.files,$(METAL_DIR)/release_synth)
	@$(call synthesis_summary,$(METAL_DIR)/synth.log)

# EQUIVALENCE REFERENCE
# The sign-off's equivalence check compares the final netlist with the grade's synthesized
# netlist, to which the change is applied by the same pin queries as in the layout. A
# resynthesis of the changed RTL, even like the grade's, built two lanes' cubic multipliers in
# another form, which the check could not decide; the changed RTL itself is compared by the
# sign-off's RTL check and proved by the project's own proof.
metal-reference: $(METAL_DIR)/reference/$(DESIGN).v

$(METAL_DIR)/stamps/reference: fast-synth FORCE
	$(call input_stamp,metal/change.csv flow/spare_mix.csv scripts/metal_reference.py $(FAST_DIR)/flow/synth/$(DESIGN).v)

$(METAL_DIR)/reference/$(DESIGN).v: $(METAL_DIR)/stamps/reference
	@mkdir -p $(@D)
	python3 scripts/metal_reference.py metal/change.csv $(FAST_DIR)/flow/synth/$(DESIGN).v --mix flow/spare_mix.csv --out $@

# CHANGE PLAN
# The change names each spare pin's connection by query: a new net, the net now on a pin of
# the start layout, the nearest active-low reset net, or the group's tie. The plan resolves
# them on release 1.3's routed DEF.
metal-plan: $(METAL_DIR)/connections.csv

$(METAL_DIR)/stamps/plan: spare-backend FORCE
	$(call input_stamp,metal/change.csv flow/spare_mix.csv scripts/metal_plan.py $(METAL_START).def)

$(METAL_DIR)/connections.csv $(METAL_DIR)/metal_spares.rst &: $(METAL_DIR)/stamps/plan
	python3 scripts/metal_plan.py metal/change.csv $(METAL_START).def --mix flow/spare_mix.csv \
	  --connections $(METAL_DIR)/connections.csv --report $(METAL_DIR)/spares_used.csv --table $(METAL_DIR)/metal_spares.rst

# The change plan includes the table of spares used, which is committed. A build writes its own
# copy under build/, and this check holds the committed one to it.
metal-check-table: $(METAL_DIR)/metal_spares.rst
	@cmp -s $(METAL_DIR)/metal_spares.rst doc/metal_spares.rst \
	  || { diff $(METAL_DIR)/metal_spares.rst doc/metal_spares.rst | head -20; echo "doc/metal_spares.rst differs from the built table $(METAL_DIR)/metal_spares.rst"; exit 1; }
	@echo "doc/metal_spares.rst equals the built table"


# METAL-ONLY LAYOUT
# Release 1.3's routed database with the spares joined and the touched nets routed. Every other
# wire, cell, fill cell and supply shape stays as it was.
metal-layout: $(METAL_BACK)/6_final.odb

$(METAL_DIR)/stamps/layout: spare-backend FORCE
	$(call input_stamp,$(METAL_START).odb flow/metal.tcl flow/settings.tcl $(METAL_DIR)/connections.csv)

# The hand-off steps run in a make of their own with BACK_DIR set to this folder, where the
# database is taken as it stands.
ifneq ($(BACK_DIR),$(METAL_BACK))
$(METAL_BACK)/6_final.odb: $(METAL_DIR)/stamps/layout $(METAL_DIR)/connections.csv
	@mkdir -p $(METAL_BACK)
	BACK_INPUT=$(METAL_START).odb BACK_OUTPUT=$@ METAL_CONNECTIONS=$(METAL_DIR)/connections.csv \
	  $(BACKEND_PNR) flow/metal.tcl > $(METAL_BACK)/6_final.log 2>&1 || { tail -30 $(METAL_BACK)/6_final.log; exit 1; }
	$(BACKEND_LOG_CHECK) $(METAL_BACK)/6_final.log
	@grep -h "^metal: \|violations" $(METAL_BACK)/6_final.log
endif

metal-compare:
	python3 scripts/metal_compare.py $(METAL_START).def $(METAL_BACK)/6_final.def --connections $(METAL_DIR)/connections.csv

# GDS, VIEWS AND HAND-OFF SET
METAL_BACK_VARIABLES = FLOW_BUILD=$(METAL_DIR)/flow BACK_DIR=$(METAL_BACK) HANDOFF_DIR=$(METAL_HANDOFF) \
	SDC_FILES="$(FAST_SDC_FILES)" BACK_SETTINGS="flow/settings.tcl $(FAST_SDC_FILES) $(FAST_SETTINGS) $(SPARE_SETTINGS)"
metal_back_make = $(SPARE_ENVIRONMENT) $(MAKE) --no-print-directory $(METAL_BACK_VARIABLES) -o $(METAL_BACK)/6_final.odb

metal-backend: metal-layout
	$(metal_back_make) gds picture views

metal-handoff: metal-backend metal-masks metal-reference metal-sources
	HANDOFF_TARGET="make metal-handoff" HANDOFF_LOG_DIR=$(METAL_BACK) $(metal_back_make) handoff

# MASKS THAT DIFFER FROM RELEASE 1.3
# The two GDS files are compared layer by layer; the list goes with the hand-off set.
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

metal-masks: metal-backend
	@$(MAKE) --no-print-directory $(METAL_HANDOFF)/$(DESIGN)_masks.txt

$(METAL_DIR)/stamps/masks: spare-backend FORCE
	$(call input_stamp,$(METAL_BACK)/6_final.gds $(SPARE_DIR)/back/6_final.gds scripts/mask_diff.py)

$(METAL_HANDOFF)/$(DESIGN)_masks.txt: $(METAL_DIR)/stamps/masks
	@mkdir -p $(@D)
	$(MASK_PYTHON) scripts/mask_diff.py $(SPARE_DIR)/back/6_final.gds $(METAL_BACK)/6_final.gds \
	  --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $@ | tail -1

# CHECKS OF RELEASE 1.4
# Every own check of release 1.3 runs on 1.4. The spare check judges the used spares by the
# change's list, the layout must still carry release 1.3's placement and supply wiring, only the
# touched nets may have new wires, and the final netlist is proved equal to the changed RTL.
METAL_CHECK_VARIABLES = CHECK_DIR=$(METAL_DIR)/checks CHECK_LAYOUT=$(METAL_BACK)/6_final.odb \
	CHECK_DEF=$(METAL_BACK)/6_final.def CHECK_NETLIST=$(METAL_HANDOFF)/$(DESIGN).v \
	CHECK_SPEF=$(METAL_HANDOFF)/$(DESIGN)_CORNER.spef CHECK_VIEW=$(METAL_HANDOFF)/$(DESIGN)_CORNER.lib \
	CHECK_VIEW_SDC=$(METAL_HANDOFF)/$(DESIGN)_func_CORNER.sdc CHECK_SYNTH=$(SPARE_NETLIST)
metal_check_make = $(SPARE_ENVIRONMENT) $(MAKE) --no-print-directory $(METAL_BACK_VARIABLES) $(METAL_CHECK_VARIABLES) \
	RTL_FILES="$(METAL_RTL_FILES)"

# The four-state run after reset also takes the final netlist, which holds the change.
metal-checks: metal-check-plan metal-check-base metal-check-lef metal-check-table metal-compare metal-equiv metal-paths metal-sources
	$(metal_check_make) -k checks
	$(metal_check_make) CHECK_DIR=$(METAL_DIR)/checks/final CHECK_SYNTH=$(METAL_HANDOFF)/$(DESIGN).v check-reset

metal-check-plan:
	python3 scripts/spare_check.py $(METAL_BACK)/6_final.def $(SPARE_CHECK_OPTIONS) --used metal/change.csv

metal-check-base:
	python3 scripts/base_digest.py $(METAL_BACK)/6_final.def --check flow/spare_base.txt

metal-check-lef:
	python3 scripts/lef_match.py $(ECO_HANDOFF)/$(DESIGN).lef $(METAL_HANDOFF)/$(DESIGN).lef

metal-check-%:
	$(metal_check_make) check-$*

metal-leakage-%:
	$(metal_check_make) leakage-$*

# The equivalence checker finds the new register by the name that the changed RTL's synthesis
# gives it (metal/registers.csv).
metal-equiv: $(METAL_HANDOFF)/MANIFEST.txt metal-synth
	$(call prove_equal,$(METAL_HANDOFF)/$(DESIGN).v,$(METAL_DIR)/synth.files,$(METAL_DIR)/equiv,metal/registers.csv)

# Setup at SS and hold at FF on every path that the change made or loaded.
metal-paths: metal-paths-ss metal-paths-ff

metal-paths-%: $(METAL_HANDOFF)/MANIFEST.txt
	@mkdir -p $(METAL_DIR)/checks/paths
	@$(SPARE_ENVIRONMENT) $(call check_timing,scripts/metal_paths.tcl,$(METAL_DIR)/checks/paths/$*.log,CHECK_CORNER=$* \
	  CHECK_LAYOUT=$(METAL_BACK)/6_final.odb CHECK_SPEF=$(METAL_HANDOFF)/$(DESIGN)_$*.spef)

# POWER FIGURES OF RELEASE 1.4
# Power by class, unit and register group from a sign-off run, leakage at SS and capture power.
METAL_SIGNOFF_DIR ?= build/signoff/$(DESIGN)_metal

metal-power: metal-sources
	$(metal_check_make) CHECK_SIGNOFF=$(METAL_SIGNOFF_DIR) CHECK_BENCH_DIR=$(METAL_SOURCES)/tb power-figures

# GOLDEN VECTORS OF THE CHANGED MODEL
# The locked cases whose expected outputs change with the new rule get twins here, and the
# rule's own case joins them.
metal-vectors: metal-sources
	python3 $(METAL_SOURCES)/model/make_vectors.py --out metal/cases cal hold guard

# SIGN-OFF OF RELEASE 1.4
SIGNOFF_METAL_OPTIONS ?=

metal-function: metal-sources
	signoff run $(METAL_CONFIG) --only $(SIGNOFF_FUNCTION)

metal-signoff: metal-handoff eco-handoff metal-sources
	signoff run $(METAL_CONFIG) $(SIGNOFF_METAL_OPTIONS); status=$$?; $(MAKE) -k metal-checks || status=1; exit $$status
