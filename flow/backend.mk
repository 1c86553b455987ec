include tools/backend_tools.mk

FLOW_BUILD ?= build/flow
BACK_DIR := build/back
HANDOFF_DIR := build/handoff
PLACED_DEF ?= $(FLOW_BUILD)/3_place.def
PLACED_DB ?= $(PLACED_DEF:.def=.odb)
BACK_SETTINGS := flow/settings.tcl $(wildcard constraints/*.sdc)
VIEW_CORNERS := ss tt ff
DESIGN_NAME := kokyu_lin

.PHONY: backend handoff cts groute route eco finish gds picture views FORCE

backend: gds picture views
handoff: $(HANDOFF_DIR)/MANIFEST.txt
cts: $(BACK_DIR)/4_cts.odb
groute: $(BACK_DIR)/5_1_grt.odb
route: $(BACK_DIR)/5_2_route.odb
eco: $(BACK_DIR)/5_3_eco.odb
finish: $(BACK_DIR)/6_final.odb
gds: $(BACK_DIR)/6_final.gds
picture: $(BACK_DIR)/$(DESIGN_NAME).png
views: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)

# CONTENT STAMPS
# A stage runs again only when the content of its inputs changes. Each stamp holds their sums
# and is rewritten only when these differ, so make's dates follow content.
define content_stamp
$(BACK_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$$(TOOL_VERSIONS)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Run a stage, keep its log, fail it on a constraint that matched nothing, and add its wall time
# to the list.
define run_stage
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); \
	$(2) > $(BACK_DIR)/$(1).log 2>&1 || { tail -30 $(BACK_DIR)/$(1).log; exit 1; }; \
	$(BACKEND_LOG_CHECK) $(BACK_DIR)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BACK_DIR)/times.txt
	@grep -h "^tree \|^worst slack\|^tns \|violations\|^ECO:" $(BACK_DIR)/$(1).log || true
endef

# CLOCK TREE
$(eval $(call content_stamp,4_cts,$(PLACED_DB) flow/cts.tcl $(BACK_SETTINGS)))
$(BACK_DIR)/4_cts.inputs: $(PLACED_DEF)
$(BACK_DIR)/4_cts.odb: $(BACK_DIR)/4_cts.inputs
	$(call run_stage,4_cts,BACK_INPUT=$(PLACED_DB) BACK_OUTPUT=$@ CTS_TOOL_OPTIONS="$(BACKEND_CTS_OPTIONS)" $(BACKEND_PNR) flow/cts.tcl)

# GLOBAL ROUTE
$(eval $(call content_stamp,5_1_grt,$(BACK_DIR)/4_cts.odb flow/route.tcl $(BACK_SETTINGS)))
$(BACK_DIR)/5_1_grt.odb: $(BACK_DIR)/5_1_grt.inputs
	$(call run_stage,5_1_grt,ROUTE_STEP=global BACK_INPUT=$(BACK_DIR)/4_cts.odb BACK_OUTPUT=$@ $(BACKEND_PNR) flow/route.tcl)

# DETAILED ROUTE
$(eval $(call content_stamp,5_2_route,$(BACK_DIR)/5_1_grt.odb flow/route.tcl $(BACK_SETTINGS)))
$(BACK_DIR)/5_2_route.odb: $(BACK_DIR)/5_2_route.inputs
	$(call run_stage,5_2_route,ROUTE_STEP=detailed BACK_INPUT=$(BACK_DIR)/5_1_grt.odb BACK_OUTPUT=$@ $(BACKEND_PNR) flow/route.tcl)

# ECO
$(eval $(call content_stamp,5_3_eco,$(BACK_DIR)/5_2_route.odb flow/eco.tcl $(BACK_SETTINGS)))
$(BACK_DIR)/5_3_eco.odb: $(BACK_DIR)/5_3_eco.inputs
	$(call run_stage,5_3_eco,BACK_INPUT=$(BACK_DIR)/5_2_route.odb BACK_OUTPUT=$@ $(BACKEND_PNR) flow/eco.tcl)

# FILL AND FINAL DATABASE
$(eval $(call content_stamp,6_final,$(BACK_DIR)/5_3_eco.odb flow/finish.tcl flow/settings.tcl))
$(BACK_DIR)/6_final.odb: $(BACK_DIR)/6_final.inputs
	$(call run_stage,6_final,BACK_INPUT=$(BACK_DIR)/5_3_eco.odb BACK_OUTPUT=$@ $(BACKEND_PNR) flow/finish.tcl)

# GDS AND PICTURE
$(eval $(call content_stamp,6_gds,$(BACK_DIR)/6_final.odb flow/merge_gds.py))
$(BACK_DIR)/6_final.gds $(BACK_DIR)/$(DESIGN_NAME).png &: $(BACK_DIR)/6_gds.inputs
	$(call run_stage,6_gds,$(BACKEND_GDS) -r flow/merge_gds.py -rd design=$(BACK_DIR)/6_final.def \
	  -rd gds=$(BACK_DIR)/6_final.gds -rd picture=$(BACK_DIR)/$(DESIGN_NAME).png)

# HAND-OFF SET
# Every view that chip integration takes, in one folder. Parasitics and the constraints of both
# modes are written first, one corner a session, and each timing model is then written from
# that corner's constraints without set_driving_cell.
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(or $(CONSTRAINTS_DIR),constraints)/$(DESIGN_NAME)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(BACK_DIR)/views/$(DESIGN_NAME)_%.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

HANDOFF_SHARED_SDC := $(foreach part,electrical crossings,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(part).sdc)

define handoff_rule
$(eval $(call content_stamp,handoff_$(1),$(BACK_DIR)/6_final.odb flow/handoff.tcl flow/settings.tcl $(wildcard constraints/*.sdc)))
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).spef $(HANDOFF_DIR)/$(DESIGN_NAME)_func_$(1).sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_shift_$(1).sdc &: $(BACK_DIR)/handoff_$(1).inputs
	@mkdir -p $(HANDOFF_DIR)
	$$(call run_stage,handoff_$(1),HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_INPUT=$(BACK_DIR)/6_final.odb \
	  $(BACKEND_PNR) flow/handoff.tcl)

$(eval $(call content_stamp,views_$(1),$(BACK_DIR)/6_final.odb flow/views.tcl flow/settings.tcl \
  $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).spef $(BACK_DIR)/views/$(DESIGN_NAME)_func_$(1).sdc \
  $(foreach part,electrical crossings,$(BACK_DIR)/views/$(DESIGN_NAME)_$(part).sdc)))
$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).lib $(if $(filter ss,$(1)),$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_lvs.v) &: $(BACK_DIR)/views_$(1).inputs
	$$(call run_stage,views_$(1),HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_INPUT=$(BACK_DIR)/6_final.odb \
	  VIEW_SDC=$(BACK_DIR)/views/$(DESIGN_NAME)_func_$(1).sdc $(BACKEND_PNR) flow/views.tcl)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_rule,$(corner))))

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(BACK_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME)_pins.csv: flow/pin_order.csv
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	$(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_lvs.v $(HANDOFF_DIR)/$(DESIGN_NAME)_pins.csv \
	$(HANDOFF_SHARED_SDC) \
	$(foreach corner,$(VIEW_CORNERS),$(foreach kind,.lib .spef,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner)$(kind)) \
	  $(foreach mode,func shift,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_FILES)
