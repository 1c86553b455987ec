include tools/backend_tools.mk

FLOW_BUILD ?= build/flow
BACK_DIR := build/back
PLACED_DEF ?= $(FLOW_BUILD)/3_place.def
PLACED_DB ?= $(PLACED_DEF:.def=.odb)
BACK_SETTINGS := flow/settings.tcl $(wildcard constraints/*.sdc)
VIEW_CORNERS := ss tt ff
DESIGN_NAME := kokyu_lin

.PHONY: backend cts groute route eco finish gds picture views FORCE

backend: gds picture views
cts: $(BACK_DIR)/4_cts.odb
groute: $(BACK_DIR)/5_1_grt.odb
route: $(BACK_DIR)/5_2_route.odb
eco: $(BACK_DIR)/5_3_eco.odb
finish: $(BACK_DIR)/6_final.odb
gds: $(BACK_DIR)/6_final.gds
picture: $(BACK_DIR)/$(DESIGN_NAME).png
views: $(foreach corner,$(VIEW_CORNERS),$(BACK_DIR)/views/$(DESIGN_NAME)_$(corner).lib)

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

# HAND-OFF VIEWS
# The models are written from a copy of the constraints without set_driving_cell.
$(BACK_DIR)/views/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

VIEW_SDC := $(patsubst constraints/%,$(BACK_DIR)/views/constraints/%,$(wildcard constraints/*.sdc))

define view_rule
$(eval $(call content_stamp,views_$(1),$(BACK_DIR)/6_final.odb flow/views.tcl flow/settings.tcl $(VIEW_SDC)))
$(BACK_DIR)/views/$(DESIGN_NAME)_$(1).lib: $(BACK_DIR)/views_$(1).inputs
	$$(call run_stage,views_$(1),VIEW_CORNER=$(1) VIEW_DIR=$(BACK_DIR)/views \
	  VIEW_SDC=$(BACK_DIR)/views/constraints/$(DESIGN_NAME)_func.sdc BACK_INPUT=$(BACK_DIR)/6_final.odb \
	  $(BACKEND_PNR) flow/views.tcl)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))
