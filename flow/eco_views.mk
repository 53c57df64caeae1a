# Views of the top layout

# Timing views and abstract of a top layout other than the base's (an
# ECO's), made from its own final database and parasitics in the same
# sessions as views-slice, one corner a session. The base keeps its own
# rules.
ifneq ($(TOP_LAYOUT_DIR),$(SLICE_DIR))

TOP_VIEW_KEYS = $(TOP_LAYOUT_DIR)/keys
TOP_VIEWS = $(foreach corner,$(SLICE_VIEW_CORNERS),$(TOP_LAYOUT_DIR)/views/peq_slice_$(corner).lib) \
  $(TOP_LAYOUT_DIR)/views/peq_slice.lef

.PHONY: views-top
views-top: $(TOP_VIEWS)

$(TOP_VIEW_KEYS)/views_%.key: $(TOP_LAYOUT_DIR)/final.odb FORCE
	@$(STAGE_KEY) $@ $(TOP_LAYOUT_DIR)/final.odb $(TOP_LAYOUT_DIR)/final.spef flow/common/views.tcl $(SLICE_SDC) \
	  $(SLICE_VIEW_LIBS_$*) -- $(SLICE_SETTINGS) LEVEL_DIR=$(abspath $(TOP_LAYOUT_DIR)) $*

# LEVEL_DIR comes after the top's settings, which name the 1.0 folder
$(TOP_LAYOUT_DIR)/views/peq_slice_%.lib: $(TOP_VIEW_KEYS)/views_%.key
	@mkdir -p $(@D)
	@echo "== $* view of peq_slice from $(TOP_LAYOUT_DIR)"
	@cd $(TOP_LAYOUT_DIR) && $(SLICE_ENV) LEVEL_DIR=$(abspath $(TOP_LAYOUT_DIR)) VIEW_CORNER=$* \
	  VIEW_LIBS="$(SLICE_VIEW_LIBS_$*)" VIEW_ABSTRACT=$(if $(filter slow,$*),1,0) \
	  $(PNR) $(FLOW_DIR)/common/views.tcl > views/views_$*.log 2>&1 || { tail -20 views/views_$*.log; exit 1; }
	@grep -E '^views: ' $(TOP_LAYOUT_DIR)/views/views_$*.log

$(TOP_LAYOUT_DIR)/views/peq_slice.lef: $(TOP_LAYOUT_DIR)/views/peq_slice_slow.lib

.SECONDARY: $(foreach corner,$(SLICE_VIEW_CORNERS),$(TOP_VIEW_KEYS)/views_$(corner).key)

else

.PHONY: views-top
views-top: views-slice

endif
