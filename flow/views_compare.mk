# Liberty views against their level's own timing on the extracted layout

# Views to compare, as files or folders of *.lib: by default the engine views that the
# top's flow reads, and the hand-off views of both levels. A view's level comes from its
# cell, its corner and mode from its file name (xpress_engine.func.ss.lib). A view with
# no mode in its name is taken as written with scan enable left switching.
VIEWS_COMPARE_VIEWS ?= $(ENGINE_VIEWS) $(ENGINE_HANDOFF) $(TOP_HANDOFF)
VIEWS_COMPARE_MODE ?= free

# Setup and hold are timed with the level's own derates, since the parent derates a
# block's delays but not its checks; none times them without
VIEWS_COMPARE_CHECK_DERATES ?= level

# Layouts, parasitics ({corner} is ss, tt or ff) and the engines' model at the top
VIEWS_COMPARE_ENGINE_DEF ?= $(ENGINE_FINAL).def
VIEWS_COMPARE_TOP_DEF ?= $(TOP_FINAL).def
VIEWS_COMPARE_ENGINE_SPEF ?= $(ENGINE_HANDOFF)/xpress_engine.{corner}.spef
VIEWS_COMPARE_TOP_SPEF ?= $(TOP_HANDOFF)/xpress_top.{corner}.spef
VIEWS_COMPARE_ENGINE_LIB ?= $(ENGINE_VIEWS)/xpress_engine_{corner}.lib
VIEWS_COMPARE_ENGINE_LEF ?= $(ENGINE_VIEWS)/xpress_engine.lef

# Timer sessions at once, sharing $(THREADS) threads
VIEWS_COMPARE_JOBS ?= 3
VIEWS_COMPARE_WORK ?= $(BUILD)/views_compare

.PHONY: views-compare

views-compare:
	$(PYTHON_EXE) scripts/views_compare.py $(foreach view,$(VIEWS_COMPARE_VIEWS),--view $(view)) \
	    --def xpress_engine=$(VIEWS_COMPARE_ENGINE_DEF) --def xpress_top=$(VIEWS_COMPARE_TOP_DEF) \
	    --spef 'xpress_engine=$(VIEWS_COMPARE_ENGINE_SPEF)' --spef 'xpress_top=$(VIEWS_COMPARE_TOP_SPEF)' \
	    --engine-lib '$(VIEWS_COMPARE_ENGINE_LIB)' --engine-lef $(VIEWS_COMPARE_ENGINE_LEF) \
	    --mode $(VIEWS_COMPARE_MODE) --check-derates $(VIEWS_COMPARE_CHECK_DERATES) \
	    --platform $(PLATFORM_DIR) --timer "$(LAYOUT_PICTURE)" \
	    --jobs $(VIEWS_COMPARE_JOBS) --threads $(THREADS) --work $(VIEWS_COMPARE_WORK)
