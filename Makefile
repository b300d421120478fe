# Buchu-CMP build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
THREADS ?= 4
FLOW_THREADS := $(THREADS)
export PLATFORM_DIR FLOW_THREADS

SRAM_MASTERS := fakeram_256x64 fakeregfile_128x64 fakeram7_256x32
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
CELL_LISTS := flow/cells/approved_cells.txt flow/cells/dont_use.txt

# Inputs of a stage are hashed into its stamp, which changes only with their content
# Measure a level's port arcs in one mode and corner: design, layout, parasitics,
# constraints, mode, corner, and macro views as LEF and Liberty pairs
VIEW_TIMER ?= openroad -no_init -exit
SIGNOFF_SDC := /opt/signoff/sdc.tcl
define measure_arcs
	@mkdir -p $(dir $@)
	ARC_DESIGN=$(1) ARC_DEF=$(2) ARC_SPEF=$(3) ARC_SDC=$(4) ARC_MODE=$(5) ARC_CORNER=$$(echo $(6) | tr a-z A-Z) \
	ARC_MACROS="$(7)" ARC_OUT=$@ ARC_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(VIEW_TIMER) flow/view_arcs.tcl > $(basename $@).log 2>&1 || { tail -n 3 $(basename $@).log; exit 1; }
	@grep -h "^traced\|^wrote\|^clock ports" $(basename $@).log
endef

define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE help cells engine-synth engine-counts engine-floorplan engine-pdn engine-scan engine-place \
        engine-picture engine-check-cells engine-check-floorplan engine clean-engine top-synth tool-versions \
        engine-equivalence engine-cts engine-route engine-eco engine-final engine-gds engine-final-picture \
        engine-cells-report top-cells-report

help:
	@echo "make engine            synthesis to placement of xpress_engine, with checks and picture"
	@echo "make engine-synth      synthesis of xpress_engine (ENGINE_CANDIDATES=$(ENGINE_CANDIDATES))"
	@echo "make engine-counts     cell counts at CANDIDATES 1, 2 and 3"
	@echo "make engine-floorplan | engine-pdn | engine-scan | engine-place | engine-picture"
	@echo "make engine-cts | engine-route | engine-final | engine-gds | engine-final-picture"
	@echo "make engine-check-cells | engine-check-floorplan"
	@echo "make engine-cells-report | top-cells-report"
	@echo "make top-synth         synthesis of xpress_top with the engines as black boxes"
	@echo "make cells             regenerate the approved cell list"

# Approved cells
cells:
	python3 scripts/make_cell_list.py --out-dir flow/cells

# Engine
ENGINE := $(BUILD)/xpress_engine
ENGINE_CANDIDATES ?= 2
ENGINE_RTL := $(shell cat rtl/files.f 2>/dev/null)
ENGINE_SDC := constraints/xpress_engine.func.sdc
# The port budgets that both engine constraint files read (make engine-budgets-derive)
ENGINE_BUDGETS := constraints/xpress_engine.budgets.tcl
ENGINE_FLOW := flow/lib.tcl flow/xpress_engine/setup.tcl $(ENGINE_SDC) $(ENGINE_BUDGETS) $(CELL_LISTS)

engine: engine-place engine-picture engine-check-cells engine-check-floorplan

# Synthesis, at the planned CANDIDATES or at another for a count
engine-synth: $(ENGINE)/synth/xpress_engine.v

$(ENGINE)/synth.stamp: FORCE
	$(call stamp,rtl/files.f $(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) $(ENGINE_BUDGETS) $(CELL_LISTS),CANDIDATES=$(ENGINE_CANDIDATES))

$(ENGINE)/synth/xpress_engine.v: $(ENGINE)/synth.stamp
	SYNTH_TOP=xpress_engine SYNTH_OUT=$(ENGINE)/synth SYNTH_FILES=rtl/files.f SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_DONT_USE=flow/cells/dont_use.txt SYNTH_PARAMS=CANDIDATES=$(ENGINE_CANDIDATES) SYNTH_RESETS=rst_n \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_MACRO_LEFS="$(SRAM_LEFS)" SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) 2>&1 | tee $(ENGINE)/synth.log

engine-counts:
	@for count in 1 2 3; do \
	    mkdir -p $(ENGINE)/count_$$count; \
	    SYNTH_TOP=xpress_engine SYNTH_OUT=$(ENGINE)/count_$$count SYNTH_FILES=rtl/files.f SYNTH_SDC=$(ENGINE_SDC) \
	    SYNTH_DONT_USE=flow/cells/dont_use.txt SYNTH_PARAMS=CANDIDATES=$$count SYNTH_RESETS=rst_n \
	    SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_MACRO_LEFS="$(SRAM_LEFS)" SYNTH_THREADS=$(THREADS) \
	    $(SYNTHESIS) > $(ENGINE)/count_$$count/synth.log 2>&1 || exit 1; \
	    echo "CANDIDATES=$$count: $$(grep -E '^(cells|area) ' $(ENGINE)/count_$$count/results.txt | tr '\n' ' ')"; \
	done

# Layout stages, each from the database of the one before
engine-floorplan: $(ENGINE)/floorplan.odb
engine-pdn: $(ENGINE)/pdn.odb
engine-scan: $(ENGINE)/scan.odb
engine-place: $(ENGINE)/place.odb

$(ENGINE)/floorplan.stamp: FORCE $(ENGINE)/synth/xpress_engine.v
	$(call stamp,$(ENGINE)/synth/xpress_engine.v flow/xpress_engine/floorplan.tcl $(ENGINE_FLOW))
$(ENGINE)/pdn.stamp: FORCE $(ENGINE)/floorplan.odb
	$(call stamp,$(ENGINE)/floorplan.odb flow/xpress_engine/pdn.tcl flow/xpress_engine/supply_pins.tcl $(ENGINE_FLOW))
$(ENGINE)/scan.stamp: FORCE $(ENGINE)/pdn.odb
	$(call stamp,$(ENGINE)/pdn.odb flow/xpress_engine/scan.tcl $(ENGINE_FLOW))
$(ENGINE)/place.stamp: FORCE $(ENGINE)/scan.odb
	$(call stamp,$(ENGINE)/scan.odb flow/xpress_engine/place.tcl flow/xpress_engine/scan_chains.tcl $(ENGINE_FLOW))

$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
$(ENGINE)/pdn.odb: $(ENGINE)/pdn.stamp
$(ENGINE)/scan.odb: $(ENGINE)/scan.stamp
$(ENGINE)/place.odb: $(ENGINE)/place.stamp

$(ENGINE)/floorplan.odb: ENGINE_START = $(ENGINE)/synth/xpress_engine.v
$(ENGINE)/pdn.odb: ENGINE_START = $(ENGINE)/floorplan.odb
$(ENGINE)/scan.odb: ENGINE_START = $(ENGINE)/pdn.odb
$(ENGINE)/place.odb: ENGINE_START = $(ENGINE)/scan.odb

$(ENGINE)/%.odb:
	BUILD_DIR=$(ENGINE) FLOW_START=$(ENGINE_START) SDC=$(ENGINE_SDC) \
	$(PLACE_ROUTE) flow/xpress_engine/$*.tcl 2>&1 | tee $(ENGINE)/$*.log

# Clock tree and routing, from the placed database
engine-cts: $(ENGINE)/cts.odb
engine-route: $(ENGINE)/route.odb
engine-eco: $(ENGINE)/eco.odb

$(ENGINE)/cts.stamp: FORCE $(ENGINE)/place.odb
	$(call stamp,$(ENGINE)/place.odb flow/xpress_engine/cts.tcl $(ENGINE_FLOW))
$(ENGINE)/route.stamp: FORCE $(ENGINE)/cts.odb
	$(call stamp,$(ENGINE)/cts.odb flow/xpress_engine/route.tcl $(ENGINE_FLOW))
$(ENGINE)/eco.stamp: FORCE $(ENGINE)/route.odb
	$(call stamp,$(ENGINE)/route.odb flow/xpress_engine/eco.tcl $(ENGINE_FLOW))

$(ENGINE)/cts.odb: $(ENGINE)/cts.stamp
$(ENGINE)/route.odb: $(ENGINE)/route.stamp
$(ENGINE)/eco.odb: $(ENGINE)/eco.stamp

$(ENGINE)/cts.odb: ENGINE_START = $(ENGINE)/place.odb
$(ENGINE)/route.odb: ENGINE_START = $(ENGINE)/cts.odb
$(ENGINE)/eco.odb: ENGINE_START = $(ENGINE)/route.odb

# Final database, DEF and netlist, with the rows filled
ENGINE_FINAL := $(ENGINE)/final/xpress_engine

engine-final: $(ENGINE_FINAL).odb

$(ENGINE)/final.stamp: FORCE $(ENGINE)/eco.odb
	$(call stamp,$(ENGINE)/eco.odb flow/xpress_engine/finish.tcl $(ENGINE_FLOW))

$(ENGINE_FINAL).odb: $(ENGINE)/final.stamp
	@mkdir -p $(dir $@)
	BUILD_DIR=$(ENGINE) FLOW_START=$(ENGINE)/eco.odb SDC=$(ENGINE_SDC) FINAL_DIR=$(dir $@) \
	$(PLACE_ROUTE) flow/xpress_engine/finish.tcl 2>&1 | tee $(ENGINE)/final.log

# Layout stream: the kit's cells and the final DEF, merged
PYTHON_EXE ?= python3

engine-gds: $(ENGINE_FINAL).gds

$(ENGINE_FINAL).gds: $(ENGINE_FINAL).odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(ENGINE_FINAL).def --top xpress_engine \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(SRAM_LEFS) \
	    --gds $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	    --empty $(SRAM_MASTERS) --out $@ 2>&1 | tee $(ENGINE)/gds.log

# Picture of the final engine
engine-final-picture: $(ENGINE_FINAL).png

$(ENGINE_FINAL).png: $(ENGINE_FINAL).odb flow/picture.tcl
	DEF=$(ENGINE_FINAL).def IMAGE=$@ MACRO_LEFS="$(SRAM_LEFS)" \
	$(LAYOUT_PICTURE) flow/picture.tcl 2>&1 | tee $(ENGINE)/final_picture.log

# Picture of the placed engine
engine-picture: $(ENGINE)/place.png

$(ENGINE)/place.png: $(ENGINE)/place.odb flow/picture.tcl
	DEF=$(ENGINE)/place.def IMAGE=$@ MACRO_LEFS="$(SRAM_LEFS)" \
	$(LAYOUT_PICTURE) flow/picture.tcl 2>&1 | tee $(ENGINE)/picture.log

# Checks of the placed engine
engine-check-cells: $(ENGINE)/place.odb
	python3 scripts/check_cells.py $(ENGINE)/synth/xpress_engine.v --macros $(subst $() ,$(comma),$(SRAM_MASTERS)) \
	    --report $(ENGINE)/synth/instances.txt
	python3 scripts/check_cells.py $(ENGINE)/place.def --macros $(subst $() ,$(comma),$(SRAM_MASTERS)) \
	    --report $(ENGINE)/place_instances.txt

engine-check-floorplan: $(ENGINE)/place.odb
	python3 scripts/check_floorplan.py $(ENGINE)/place.def

# Instance report of the final engine
engine-cells-report: $(ENGINE_FINAL).odb
	@mkdir -p $(OWN_CHECKS)
	python3 scripts/check_cells.py $(ENGINE_FINAL).def --macros $(subst $() ,$(comma),$(SRAM_MASTERS)) \
	    --made-by "make $@" --report $(OWN_CHECKS)/instances_xpress_engine.txt

comma := ,

# Equivalence of the synthesized and the placed engine with the RTL
ENGINE_EQUIVALENCE = EQUIV_TOP=xpress_engine EQUIV_FILES=rtl/files.f EQUIV_PARAMS=CANDIDATES=$(ENGINE_CANDIDATES) \
	EQUIV_CLOCKS=clk EQUIV_MACRO_LIBS="$(SRAM_LIBS)" EQUIV_STAGES=$(ENGINE)/synth/stages EQUIV_THREADS=$(THREADS)

engine-equivalence: $(ENGINE)/place.odb
	$(ENGINE_EQUIVALENCE) $(EQUIVALENCE) $(ENGINE)/synth/xpress_engine.v $(ENGINE)/equivalence/synth
	$(ENGINE_EQUIVALENCE) EQUIV_SCAN_ENABLE=scan_en EQUIV_SCAN_OUTPUTS=scan_out \
	$(EQUIVALENCE) $(ENGINE)/place.odb $(ENGINE)/equivalence/place

clean-engine:
	rm -rf $(ENGINE)

# Top, with the engines as black boxes until their views exist
TOP := $(BUILD)/xpress_top
TOP_RTL := $(shell cat rtl/top_files.f 2>/dev/null)
TOP_SDC := constraints/xpress_top.func.sdc

top-synth: $(TOP)/synth/xpress_top.v

$(TOP)/synth.stamp: FORCE
	$(call stamp,rtl/files.f rtl/top_files.f $(ENGINE_RTL) $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(CELL_LISTS))

$(TOP)/synth/xpress_top.v: $(TOP)/synth.stamp
	SYNTH_TOP=xpress_top SYNTH_OUT=$(TOP)/synth SYNTH_FILES="rtl/files.f rtl/top_files.f" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_DONT_USE=flow/cells/dont_use.txt SYNTH_BLACKBOXES=xpress_engine SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) 2>&1 | tee $(TOP)/synth.log

tool-versions:
	$(TOOL_VERSIONS)

include flow/xpress_top.mk

# Landing checks, as CI runs them
.PHONY: check
check:
	bash scripts/run_checks.sh

# Checks of the project's own, beside the sign-off command
OWN_CHECKS := $(BUILD)/ownchecks

.PHONY: engine-scan-shift top-scan-shift reset-fourstate flat-timing

# Instance report of the final top
top-cells-report: $(TOP)/final/xpress_top.odb
	@mkdir -p $(OWN_CHECKS)
	python3 scripts/check_cells.py $(TOP)/final/xpress_top.def --macros xpress_engine \
	    --made-by "make $@" --report $(OWN_CHECKS)/instances_xpress_top.txt

# Scan shift through every chain of the final engine
engine-scan-shift: $(ENGINE_FINAL).odb
	python3 scripts/scan_shift.py --level engine --engine-netlist $(ENGINE_FINAL).v --engine-log $(ENGINE)/place.log \
	    --work $(OWN_CHECKS)/engine_scan_shift --threads $(THREADS)

# Scan shift through the top's 36 chains, with the final engine in every slot
top-scan-shift: $(ENGINE_FINAL).odb $(TOP_FINAL).odb
	python3 scripts/scan_shift.py --level top --engine-netlist $(ENGINE_FINAL).v --engine-log $(ENGINE)/place.log \
	    --top-netlist $(TOP_FINAL).v --top-log $(TOP)/place.log \
	    --work $(OWN_CHECKS)/top_scan_shift --threads $(THREADS)

# Four-state reset runs of the engine and top RTL, each reset alone, and of the final engine
reset-fourstate:
	@failed=0; \
	for level in engine top netlist; do \
	    THREADS=$(THREADS) tools/reset_fourstate.sh $$level --netlist $(ENGINE_FINAL).v \
	        --work $(OWN_CHECKS)/reset_fourstate || failed=1; \
	done; \
	exit $$failed

# Flat timing of the top with every engine, in both modes at SS and FF, with the port
# budgets counted from the top's own reference registers. Each level is extracted with
# the other level's M6 tracks filled by grounded wires (FLAT_COUPLING=bound), or
# without them (none).
FLAT_COUPLING ?= bound

flat-timing: $(ENGINE_FINAL).odb $(TOP_FINAL).odb $(ENGINE_VIEWS)/xpress_engine_ss.lib $(ENGINE_VIEWS)/xpress_engine_ff.lib
	BUILD=$(BUILD) THREADS=$(THREADS) FLAT_COUPLING=$(FLAT_COUPLING) PLATFORM_DIR=$(PLATFORM_DIR) \
	PLACE_ROUTE="$(PLACE_ROUTE)" bash scripts/flat_timing.sh

# The top's paths at every engine port, held against the engine's committed budgets. It
# reads the parasitics of flat-timing and needs no other target, so BUILD may name a
# finished build.
.PHONY: engine-budgets engine-budgets-derive
engine-budgets:
	BUILD=$(BUILD) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_ROUTE="$(PLACE_ROUTE)" \
	bash scripts/engine_budgets.sh

# Derive the budgets again from the top's paths, by hand after a change of the top, and
# write $(ENGINE_BUDGETS) and signoff/xpress_engine.budgets.toml. BUDGET_SOURCE names the
# layout in the written files. The engine is then built again on them, and the top on the
# engine; make signoff only checks.
engine-budgets-derive:
	BUILD=$(BUILD) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) PLACE_ROUTE="$(PLACE_ROUTE)" \
	BUDGET_DERIVE=1 BUDGET_SOURCE="$(BUDGET_SOURCE)" bash scripts/engine_budgets.sh

include flow/signoff.mk
include flow/views.mk
include flow/views_compare.mk
include flow/eco.mk
include flow/raw_limit.mk
