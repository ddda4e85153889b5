# HAND-OFF VIEWS
# The views of both levels for chip integration, from their final databases, into build/views/LEVEL, and a
# picture of each layout into build/views/pictures. The timing models and constraints are written in one
# OpenROAD session a corner, then each mode, and handoff.py adds the copies, the commit and the manifest.
VIEWS := $(BUILD)/views
view_modes = $(patsubst constraints/$(1)_%.sdc,%,$(filter constraints/$(1)_%.sdc,$($(1)_SDC)))
klayout_version := $(PYTHON_EXE) -c "import klayout.db; print(klayout.db.__version__)"

define handoff_views
$(eval $(call stage_rule,views/$(1),handoff,manifest.txt,$(addprefix $(BUILD)/$(1)/final.,odb gds v spef) $($(1)_BLOCK_VIEWS) $(BACKEND_COMMON) flow/config/$(1).tcl flow/config/backend_$(1).tcl flow/handoff.tcl flow/handoff.py $($(1)_SDC),$(openroad_version),export LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) VIEW_DIR=$(VIEWS)/$(1); \
  (for corner in FF TT SS; do VIEW_CORNER=$$$$corner $(call run_openroad,flow/handoff.tcl) || exit 1; done) && \
  (for mode in $(call view_modes,$(1)); do VIEW_MODE=$$$$mode $(call run_openroad,flow/handoff.tcl) || exit 1; done) && \
  python3 flow/handoff.py $(1) $(VIEWS)/$(1) --corners $(CORNERS) --modes $(call view_modes,$(1))))
$(eval $(call stage_rule,views/pictures,$(1),$(1).png,$(BUILD)/$(1)/final.def $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/final.def $(BUILD)/$(block)/$(block).lef) scripts/render_layout.py,$(klayout_version),$(PYTHON_EXE) scripts/render_layout.py $(1) $(VIEWS)/pictures/$(1).png))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views,$(level))))

# TARGETS
.PHONY: handoff pictures check-views
handoff: $(foreach level,$(LEVELS),$(VIEWS)/$(level)/manifest.txt)
pictures: $(foreach level,$(LEVELS),$(VIEWS)/pictures/$(level).png)
views: handoff pictures

# The views of each level against each other: pins, directions and bus widths, the layers of the
# obstructions, and the manifest. Like the other own checks it builds nothing.
own-checks-layout: check-views
check-views:
	python3 scripts/check_views.py $(foreach level,$(LEVELS),$(VIEWS)/$(level))
