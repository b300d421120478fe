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
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE help cells engine-synth engine-counts engine-floorplan engine-pdn engine-scan engine-place \
        engine-picture engine-check-cells engine-check-floorplan engine clean-engine top-synth tool-versions \
        engine-equivalence engine-cts engine-route engine-eco engine-final engine-gds engine-final-picture

help:
	@echo "make engine            synthesis to placement of xpress_engine, with checks and picture"
	@echo "make engine-synth      synthesis of xpress_engine (ENGINE_CANDIDATES=$(ENGINE_CANDIDATES))"
	@echo "make engine-counts     cell counts at CANDIDATES 1, 2 and 3"
	@echo "make engine-floorplan | engine-pdn | engine-scan | engine-place | engine-picture"
	@echo "make engine-cts | engine-route | engine-final | engine-gds | engine-final-picture"
	@echo "make engine-check-cells | engine-check-floorplan"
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
ENGINE_FLOW := flow/lib.tcl flow/xpress_engine/setup.tcl $(ENGINE_SDC) $(CELL_LISTS)

engine: engine-place engine-picture engine-check-cells engine-check-floorplan

# Synthesis, at the planned CANDIDATES or at another for a count
engine-synth: $(ENGINE)/synth/xpress_engine.v

$(ENGINE)/synth.stamp: FORCE
	$(call stamp,rtl/files.f $(ENGINE_RTL) tools/synth.tcl $(ENGINE_SDC) $(CELL_LISTS),CANDIDATES=$(ENGINE_CANDIDATES))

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
	$(call stamp,$(ENGINE)/floorplan.odb flow/xpress_engine/pdn.tcl $(ENGINE_FLOW))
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
TOP_LATEST_DB = $(firstword $(wildcard $(TOP)/final/xpress_top.odb $(TOP)/route.odb $(TOP)/cts.odb $(TOP)/place.odb))

.PHONY: engine-scan-shift top-scan-shift reset-fourstate flat-timing

# Scan shift through every chain of the final engine
engine-scan-shift: $(ENGINE_FINAL).odb
	python3 scripts/scan_shift.py --level engine --engine-netlist $(ENGINE_FINAL).v --engine-log $(ENGINE)/place.log \
	    --work $(OWN_CHECKS)/engine_scan_shift --threads $(THREADS)

# Scan shift through the top's 36 chains, with the final engine in every slot. Before
# the top is finished, its netlist is written from its latest database.
top-scan-shift: $(ENGINE_FINAL).odb
	@mkdir -p $(OWN_CHECKS)/top_scan_shift
	@if [ -f $(TOP)/final/xpress_top.v ]; then \
	    echo "top netlist: $(TOP)/final/xpress_top.v"; \
	    cp $(TOP)/final/xpress_top.v $(OWN_CHECKS)/top_scan_shift/xpress_top.v; \
	else \
	    echo "top netlist: written from $(TOP_LATEST_DB), since the top is not finished"; \
	    SCAN_DATABASE=$(TOP_LATEST_DB) SCAN_NETLIST=$(OWN_CHECKS)/top_scan_shift/xpress_top.v \
	    $(PLACE_ROUTE) scripts/scan_shift.tcl > $(OWN_CHECKS)/top_scan_shift/netlist.log 2>&1 || exit 1; \
	fi
	python3 scripts/scan_shift.py --level top --engine-netlist $(ENGINE_FINAL).v --engine-log $(ENGINE)/place.log \
	    --top-netlist $(OWN_CHECKS)/top_scan_shift/xpress_top.v --top-log $(TOP)/place.log \
	    --work $(OWN_CHECKS)/top_scan_shift --threads $(THREADS)

# Four-state reset runs of the engine and top RTL, each reset alone, and of the final engine
reset-fourstate:
	@failed=0; \
	for level in engine top netlist; do \
	    THREADS=$(THREADS) tools/reset_fourstate.sh $$level --netlist $(ENGINE_FINAL).v \
	        --work $(OWN_CHECKS)/reset_fourstate || failed=1; \
	done; \
	exit $$failed

# Flat timing of the top with every engine, in both modes at SS and FF. By default each
# level is extracted here with the other level's M6 tracks filled by grounded wires
# (FLAT_COUPLING=bound). With FLAT_COUPLING=none sign-off's parasitics are taken when
# they are newer than the layout. A top that is not finished has its wires estimated
# from placement, and fails.
FLAT_COUPLING ?= bound
export FLAT_COUPLING
FLAT := $(OWN_CHECKS)/flat_timing
ENGINE_PARASITICS ?= $(BUILD)/signoff/xpress_engine_full/parasitics
TOP_PARASITICS ?= $(BUILD)/signoff/xpress_top_full/parasitics
FLAT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_THREADS=$(THREADS) $(PLACE_ROUTE) scripts/flat_timing.tcl

flat-timing: $(ENGINE_FINAL).odb
	@mkdir -p $(FLAT)
	@echo "coupling across the reserved M6 tracks: $(FLAT_COUPLING)"
	@if [ "$(FLAT_COUPLING)" = none ] && [ $(ENGINE_PARASITICS)/SS.spef -nt $(ENGINE_FINAL).def ] && [ $(ENGINE_PARASITICS)/FF.spef -nt $(ENGINE_FINAL).def ]; then \
	    echo "engine parasitics: sign-off's, from $(ENGINE_PARASITICS)"; \
	    ln -sfn $(abspath $(ENGINE_PARASITICS))/SS.spef $(FLAT)/xpress_engine_ss.spef; \
	    ln -sfn $(abspath $(ENGINE_PARASITICS))/FF.spef $(FLAT)/xpress_engine_ff.spef; \
	else \
	    echo "engine parasitics: extracted from $(ENGINE_FINAL).odb, since sign-off's are missing or older"; \
	    FLAT_STEP=extract FLAT_DB=$(ENGINE_FINAL).odb FLAT_SPEF=$(FLAT)/xpress_engine.spef \
	    $(FLAT_RUN) > $(FLAT)/engine_extract.log 2>&1 || { tail -n 5 $(FLAT)/engine_extract.log; exit 1; }; \
	    ln -sfn xpress_engine.spef $(FLAT)/xpress_engine_ss.spef; \
	    ln -sfn xpress_engine.spef $(FLAT)/xpress_engine_ff.spef; \
	fi
	@rm -f $(FLAT)/top.settings
	@if [ "$(FLAT_COUPLING)" = none ] && [ -f $(TOP)/final/xpress_top.v ] && [ $(TOP_PARASITICS)/SS.spef -nt $(TOP)/final/xpress_top.def ] \
	        && [ $(TOP_PARASITICS)/FF.spef -nt $(TOP)/final/xpress_top.def ]; then \
	    echo "top: $(TOP)/final/xpress_top.v, sign-off's parasitics from $(TOP_PARASITICS)"; \
	    cp $(TOP)/final/xpress_top.v $(FLAT)/xpress_top.v; \
	    ln -sfn $(abspath $(TOP_PARASITICS))/SS.spef $(FLAT)/xpress_top_ss.spef; \
	    ln -sfn $(abspath $(TOP_PARASITICS))/FF.spef $(FLAT)/xpress_top_ff.spef; \
	    echo "FLAT_TOP_TREE=1 FLAT_TOP_ESTIMATED=0" > $(FLAT)/top.settings; \
	elif [ -f $(TOP)/final/xpress_top.odb ]; then \
	    echo "top: $(TOP)/final/xpress_top.v, parasitics extracted from $(TOP)/final/xpress_top.odb"; \
	    cp $(TOP)/final/xpress_top.v $(FLAT)/xpress_top.v; \
	    FLAT_STEP=extract FLAT_DB=$(TOP)/final/xpress_top.odb FLAT_SPEF=$(FLAT)/xpress_top.spef \
	    $(FLAT_RUN) > $(FLAT)/top_extract.log 2>&1 || { tail -n 5 $(FLAT)/top_extract.log; exit 1; }; \
	    echo "FLAT_TOP_TREE=1 FLAT_TOP_ESTIMATED=0" > $(FLAT)/top.settings; \
	elif [ -n "$(TOP_LATEST_DB)" ]; then \
	    echo "top: not finished; netlist and wires estimated from $(TOP_LATEST_DB)"; \
	    FLAT_STEP=estimate FLAT_DB=$(TOP_LATEST_DB) FLAT_SPEF=$(FLAT)/xpress_top.spef FLAT_NETLIST=$(FLAT)/xpress_top.v \
	    $(FLAT_RUN) > $(FLAT)/top_estimate.log 2>&1 || { tail -n 5 $(FLAT)/top_estimate.log; exit 1; }; \
	    case $(TOP_LATEST_DB) in *place.odb) tree=0 ;; *) tree=1 ;; esac; \
	    echo "FLAT_TOP_TREE=$$tree FLAT_TOP_ESTIMATED=1" > $(FLAT)/top.settings; \
	else \
	    echo "FLAT TIMING FAIL: the top has no database"; exit 1; \
	fi
	@[ -e $(FLAT)/xpress_top_ss.spef ] || ln -sfn xpress_top.spef $(FLAT)/xpress_top_ss.spef
	@[ -e $(FLAT)/xpress_top_ff.spef ] || ln -sfn xpress_top.spef $(FLAT)/xpress_top_ff.spef
	@failed=0; \
	for mode in func shift; do \
	    env $$(cat $(FLAT)/top.settings) FLAT_MODE=$$mode FLAT_TOP_NETLIST=$(FLAT)/xpress_top.v \
	        FLAT_ENGINE_NETLIST=$(ENGINE_FINAL).v FLAT_TOP_SDC=constraints/xpress_top.$$mode.sdc \
	        FLAT_ENGINE_SPEF_SS=$(FLAT)/xpress_engine_ss.spef FLAT_ENGINE_SPEF_FF=$(FLAT)/xpress_engine_ff.spef \
	        FLAT_TOP_SPEF_SS=$(FLAT)/xpress_top_ss.spef FLAT_TOP_SPEF_FF=$(FLAT)/xpress_top_ff.spef \
	        FLAT_REPORTS=$(FLAT)/reports $(FLAT_RUN) > $(FLAT)/$$mode.log 2>&1; \
	    status=$$?; \
	    grep -E "^(mode|engines|parasitics|drivers|  no parasitics|clocks|flat|SRAM|paths|FLAT)" $(FLAT)/$$mode.log; \
	    grep -q "^FLAT TIMING" $(FLAT)/$$mode.log || { tail -n 5 $(FLAT)/$$mode.log; echo "FLAT TIMING FAIL: mode $$mode stopped"; }; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed
