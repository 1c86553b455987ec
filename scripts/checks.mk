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

.PHONY: checks check-clock check-vt check-outline check-pins check-views check-scan check-reset power-figures \
	power-capture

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

# POWER FIGURES
# Figures for the release records, not checks against a limit: the sign-off run's power by
# class, unit and register group, the leakage at SS, and the power over the write cycles of one
# capture from a simulation of the final netlist. The simulation and its dump go to POWER_WORK.
# CHECK_SIGNOFF_BEFORE names an earlier release's sign-off run for before-and-after tables.
CHECK_SIGNOFF ?= build/signoff/$(DESIGN)
CHECK_SIGNOFF_BEFORE ?=
CHECK_BENCH_DIR ?= tb
CHECK_FUNC_SDC ?= $(or $(CONSTRAINTS_DIR),constraints)/$(DESIGN)_func.sdc
POWER_WORK ?= $(CHECK_DIR)/power/capture

power-figures: power-capture leakage-ss
	@python3 scripts/power_groups.py $(CHECK_SIGNOFF) $(if $(CHECK_SIGNOFF_BEFORE),--compare $(CHECK_SIGNOFF_BEFORE)) \
	  > $(CHECK_DIR)/power/groups.rst \
	  || { cat $(CHECK_DIR)/power/groups.rst; exit 1; }
	@{ echo "Sign-off run $(CHECK_SIGNOFF)$(if $(CHECK_SIGNOFF_BEFORE), against $(CHECK_SIGNOFF_BEFORE)), layout $(CHECK_LAYOUT), netlist $(CHECK_NETLIST)"; echo; \
	  cat $(CHECK_DIR)/power/groups.rst; \
	  grep -h "^leakage ss: " $(CHECK_DIR)/power/leakage_ss.log && \
	  grep -h "^capture_power tt: " $(POWER_WORK)/power.log; } > $(CHECK_DIR)/power/figures.txt \
	  || { rm -f $(CHECK_DIR)/power/figures.txt; echo "power-figures: a figure is missing"; exit 1; }
	@echo "power figures in $(CHECK_DIR)/power/figures.txt"

# The bench runs its capture test on the final netlist until the first capture has written its
# last word. The clock period is the functional constraints' own.
power-capture:
	@mkdir -p $(POWER_WORK) $(CHECK_DIR)/power
	@rm -f $(CHECK_DIR)/power/figures.txt $(POWER_WORK)/window.vcd $(POWER_WORK)/window.txt
	@python3 scripts/cell_models.py $(POWER_WORK)/cells.v $(CHECK_NETLIST)
	@printf '%s\n' $(POWER_WORK)/cells.v sim/fakeram_256x64.sv $(CHECK_NETLIST) +incdir+$(CHECK_BENCH_DIR) \
	  $(CHECK_BENCH_DIR)/kokyu_tb_pkg.sv $(CHECK_BENCH_DIR)/kokyu_lin_tb.sv scripts/capture_window.sv > $(POWER_WORK)/files.f
	@period=$$(awk '$$1 == "set" && $$2 == "adc_period" { print $$3 / 1000 }' $(CHECK_FUNC_SDC)); \
	  test -n "$$period" || { echo "power-capture: no clk_adc period in $(CHECK_FUNC_SDC)"; exit 1; }; \
	  $(call check_simulation,capture_window_tb,$(POWER_WORK)/files.f,$(POWER_WORK)/simulation.log,+test=capture \
	    +period_ns=$$period +vcd=$(POWER_WORK)/window.vcd +window=$(POWER_WORK)/window.txt)
	@$(call check_timing,scripts/capture_power.tcl,$(POWER_WORK)/power.log,CHECK_CORNER=tt \
	  CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(subst CORNER,tt,$(CHECK_SPEF)) \
	  CHECK_VCD=$(POWER_WORK)/window.vcd CHECK_WINDOW=$(POWER_WORK)/window.txt)
