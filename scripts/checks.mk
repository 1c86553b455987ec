include tools/checks_tools.mk

CHECK_DIR = build/checks
CHECK_CORNERS = ss tt ff

# FINAL LAYOUT AND VIEWS
CHECK_LAYOUT ?= build/back/6_final.odb
CHECK_DEF ?= build/back/6_final.def
CHECK_NETLIST ?= build/handoff/$(DESIGN).v
CHECK_SPEF ?= build/handoff/$(DESIGN)_CORNER.spef
CHECK_VIEW ?= build/handoff/$(DESIGN)_CORNER.lib
CHECK_VIEW_SDC ?= build/handoff/$(DESIGN)_func_CORNER.sdc
CHECK_SYNTH ?= $(FLOW_BUILD)/synth/$(DESIGN).v

.PHONY: checks check-clock check-vt check-outline check-pins check-views check-scan check-reset

checks: check-clock check-vt check-outline check-pins check-views check-scan check-reset

# CLOCK INSERTION AND SKEW
check-clock: $(foreach corner,$(CHECK_CORNERS),check-clock-$(corner))

check-clock-%:
	@mkdir -p $(CHECK_DIR)/clock
	@$(call check_timing,scripts/clock_tree.tcl,$(CHECK_DIR)/clock/$*.log,CHECK_CORNER=$* \
	  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(subst CORNER,$*,$(CHECK_SPEF)) CHECK_WORK=$(CHECK_DIR)/clock)

# VT MIX, OUTLINE AND PINS
check-vt:
	@python3 scripts/vt_share.py $(CHECK_DEF)

check-outline:
	@python3 scripts/outline.py $(CHECK_DEF) $(CHECK_SYNTH)

check-pins:
	@python3 scripts/pin_match.py $(CHECK_DEF)

# LIBERTY VIEWS AGAINST FLAT TIMING
check-views: $(foreach corner,$(CHECK_CORNERS),check-views-$(corner))

check-views-%:
	@mkdir -p $(CHECK_DIR)/ports
	@$(call check_timing,scripts/port_timing.tcl,$(CHECK_DIR)/ports/$*_flat.log,CHECK_CORNER=$* CHECK_SIDE=flat \
	  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(subst CORNER,$*,$(CHECK_SPEF)) CHECK_SDC=$(subst CORNER,$*,$(CHECK_VIEW_SDC)) \
	  CHECK_TABLE=$(CHECK_DIR)/ports/$*_flat.txt)
	@$(call check_timing,scripts/port_timing.tcl,$(CHECK_DIR)/ports/$*_view.log,CHECK_CORNER=$* CHECK_SIDE=view \
	  CHECK_VIEW=$(subst CORNER,$*,$(CHECK_VIEW)) CHECK_SDC=$(subst CORNER,$*,$(CHECK_VIEW_SDC)) \
	  CHECK_TABLE=$(CHECK_DIR)/ports/$*_view.txt)
	@python3 scripts/port_timing.py $* $(CHECK_DIR)/ports/$*_flat.txt $(CHECK_DIR)/ports/$*_view.txt

# SCAN SHIFT
# Cell models come from the Liberty functions of the kit, since its own models are RVT only.
check-scan:
	@mkdir -p $(CHECK_DIR)/scan
	@python3 scripts/cell_models.py $(CHECK_DIR)/scan/cells.v $(CHECK_NETLIST)
	@python3 scripts/scan_chains.py $(CHECK_NETLIST) $(CHECK_DIR)/scan/scan_chains.sv
	@printf '%s\n' $(CHECK_DIR)/scan/cells.v sim/fakeram_256x64.sv $(CHECK_NETLIST) \
	  $(CHECK_DIR)/scan/scan_chains.sv scripts/scan_shift_tb.sv > $(CHECK_DIR)/scan/files.f
	@$(call check_simulation,scan_shift_tb,$(CHECK_DIR)/scan/files.f,$(CHECK_DIR)/scan/shift.log)

# UNKNOWN OUTPUTS AFTER RESET
# The second run holds every functional clock-gate enable low through reset.
check-reset:
	@mkdir -p $(CHECK_DIR)/reset
	@python3 scripts/cell_models.py $(CHECK_DIR)/reset/rtl_cells.v $$(grep -ho "[A-Za-z0-9]*_ASAP7_75t_[A-Z]*" $(RTL_FILES) | sort -u)
	@printf '%s\n' $(RTL_FILES) $(CHECK_DIR)/reset/rtl_cells.v sim/fakeram_256x64.sv scripts/reset_x_tb.sv \
	  > $(CHECK_DIR)/reset/rtl.f
	@{ cat $(CHECK_DIR)/reset/rtl.f; echo scripts/gate_hold.sv; } > $(CHECK_DIR)/reset/rtl_hold.f
	@$(call check_simulation,reset_x_tb,$(CHECK_DIR)/reset/rtl.f,$(CHECK_DIR)/reset/rtl.log)
	@$(call check_simulation,reset_x_tb,$(CHECK_DIR)/reset/rtl_hold.f,$(CHECK_DIR)/reset/rtl_hold.log,+hold_gates)
	@python3 scripts/cell_models.py $(CHECK_DIR)/reset/synth_cells.v $(CHECK_SYNTH)
	@printf '%s\n' $(CHECK_DIR)/reset/synth_cells.v sim/fakeram_256x64.sv $(CHECK_SYNTH) scripts/reset_x_tb.sv \
	  > $(CHECK_DIR)/reset/synth.f
	@$(call check_simulation,reset_x_tb,$(CHECK_DIR)/reset/synth.f,$(CHECK_DIR)/reset/synth.log)

# LEAKAGE AT A CORNER
# A figure for the release records, not a check against a limit.
leakage-%:
	@mkdir -p $(CHECK_DIR)/power
	@$(call check_timing,scripts/leakage.tcl,$(CHECK_DIR)/power/leakage_$*.log,CHECK_CORNER=$* \
	  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(subst CORNER,$*,$(CHECK_SPEF)))
