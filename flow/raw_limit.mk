# Release 1.4: the raw-limit ECO on the routed 1.3 engine

ECO_TREE ?= $(BUILD)/eco/raw_limit/tree
ECO_BUILD := $(BUILD)/raw_limit
ECO_ENGINE := $(ECO_BUILD)/xpress_engine
ECO_TOP := $(ECO_BUILD)/xpress_top
ECO_ENGINE_FINAL := $(ECO_ENGINE)/final/xpress_engine
ECO_TOP_FINAL := $(ECO_TOP)/final/xpress_top

.PHONY: eco-synth eco-cone eco-engine eco-seed eco-gds eco-views eco-top-gds eco-handoff eco-equivalence \
        eco-abstract-check eco-reset-fourstate

# Synthesis of the patched RTL with the settings of 1.3
eco-synth: $(ECO_ENGINE)/synth/xpress_engine.v

$(ECO_ENGINE)/synth.stamp: FORCE $(ECO_TREE).stamp
	$(call stamp,$(ECO_TREE)/engine_files.f $(wildcard $(ECO_TREE)/rtl/*.sv) tools/synth.tcl $(ENGINE_SDC) $(ENGINE_BUDGETS) $(CELL_LISTS),CANDIDATES=$(ENGINE_CANDIDATES))

$(ECO_ENGINE)/synth/xpress_engine.v: $(ECO_ENGINE)/synth.stamp
	SYNTH_TOP=xpress_engine SYNTH_OUT=$(ECO_ENGINE)/synth SYNTH_FILES=$(ECO_TREE)/engine_files.f SYNTH_SDC=$(ENGINE_SDC) \
	SYNTH_DONT_USE=flow/cells/dont_use.txt SYNTH_PARAMS=CANDIDATES=$(ENGINE_CANDIDATES) SYNTH_RESETS=rst_n \
	SYNTH_MACRO_LIBS="$(SRAM_LIBS)" SYNTH_MACRO_LEFS="$(SRAM_LEFS)" SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) 2>&1 | tee $(ECO_ENGINE)/synth.log

# The registers whose next state changed, and the new netlist's cones of them
ECO_CELL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(SRAM_LEFS)
ECO_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
    OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family).lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

eco-cone: $(ECO_ENGINE)/eco/patch.tcl

$(ECO_ENGINE)/eco/patch.tcl: $(ENGINE)/synth/xpress_engine.v $(ECO_ENGINE)/synth/xpress_engine.v scripts/eco_cone.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_cone.py --old $(ENGINE)/synth/xpress_engine.v --new $(ECO_ENGINE)/synth/xpress_engine.v \
	    --lef $(ECO_CELL_LEFS) --lib $(ECO_CELL_LIBS) --out $@ --report $(ECO_ENGINE)/eco/cone.txt 2>&1 | tee $(ECO_ENGINE)/eco/cone.log

# The ECO on the routed and filled 1.3 engine
eco-engine: $(ECO_ENGINE_FINAL).odb

$(ECO_ENGINE)/eco.stamp: FORCE $(ENGINE_FINAL).odb $(ECO_ENGINE)/eco/patch.tcl
	$(call stamp,$(ENGINE_FINAL).odb $(ECO_ENGINE)/eco/patch.tcl flow/xpress_engine/eco_raw_limit.tcl $(ENGINE_FLOW))

$(ECO_ENGINE_FINAL).odb: $(ECO_ENGINE)/eco.stamp
	@mkdir -p $(dir $@)
	BUILD_DIR=$(ECO_ENGINE) FLOW_START=$(ENGINE_FINAL).odb SDC=$(ENGINE_SDC) FINAL_DIR=$(dir $@) \
	ECO_PATCH=$(ECO_ENGINE)/eco/patch.tcl \
	$(PLACE_ROUTE) flow/xpress_engine/eco_raw_limit.tcl 2>&1 | tee $(ECO_ENGINE)/eco.log

# The 1.3 top, unchanged, the logs of 1.3 that the own checks read for the chains, and
# the top's bump feed points for its drop check
ECO_SEEDS := $(ECO_TOP_FINAL).odb $(ECO_TOP_FINAL).def $(ECO_TOP_FINAL).v $(ECO_TOP)/synth/xpress_top.v \
    $(ECO_ENGINE)/place.log $(ECO_TOP)/place.log $(ECO_TOP)/bumps_VDD.vsrc $(ECO_TOP)/bumps_VSS.vsrc

eco-seed: $(ECO_SEEDS)

$(ECO_TOP)/final/%: $(TOP)/final/%
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP)/synth/xpress_top.v: $(TOP)/synth/xpress_top.v
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_ENGINE)/place.log: $(ENGINE)/place.log
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP)/place.log: $(TOP)/place.log
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP)/bumps_%.vsrc: $(TOP)/bumps_%.vsrc
	@mkdir -p $(dir $@)
	cp $< $@

# Targets of the 1.3 flow run on the ECO's build: the ECO'd engine and the 1.3 top. The
# seeded files are taken as they are, never rebuilt there.
ECO_ENGINE_POWER_MW ?= $(shell awk -F, '$$1 == "xpress_engine_eco" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) THREADS=$(THREADS) \
    -o $(ECO_ENGINE_FINAL).odb -o $(ECO_ENGINE)/synth/xpress_engine.v $(foreach seed,$(ECO_SEEDS),-o $(seed)) \
    ENGINE_POWER_MW=$(ECO_ENGINE_POWER_MW)

eco-gds: $(ECO_ENGINE_FINAL).odb $(ECO_SEEDS)
	$(ECO_MAKE) engine-gds engine-final-picture

eco-views: eco-gds
	$(ECO_MAKE) engine-views

eco-top-gds: eco-views
	$(ECO_MAKE) top-gds

eco-handoff: eco-top-gds
	$(ECO_MAKE) views

# Own checks of 1.3, on the ECO's build
ECO_OWN_CHECKS := views-readback views-compare engine-scan-shift top-scan-shift engine-cells-report top-cells-report \
    top-ir flat-timing engine-budgets
.PHONY: $(addprefix eco-,$(ECO_OWN_CHECKS))
$(addprefix eco-,$(ECO_OWN_CHECKS)): eco-%: $(ECO_ENGINE_FINAL).odb $(ECO_SEEDS)
	$(ECO_MAKE) $*

# Equivalence of the ECO'd engine with the patched RTL
eco-equivalence: $(ECO_ENGINE_FINAL).odb
	$(ENGINE_EQUIVALENCE) EQUIV_FILES=$(ECO_TREE)/engine_files.f EQUIV_STAGES=$(ECO_ENGINE)/synth/stages \
	EQUIV_SCAN_ENABLE=scan_en EQUIV_SCAN_OUTPUTS=scan_out \
	$(EQUIVALENCE) $(ECO_ENGINE_FINAL).odb $(ECO_ENGINE)/equivalence/final

# Four-state reset runs of the patched engine and top RTL, and of the ECO'd engine's netlist
eco-reset-fourstate: $(ECO_ENGINE_FINAL).odb
	@failed=0; \
	for level in engine top netlist; do \
	    THREADS=$(THREADS) tools/reset_fourstate.sh $$level --rtl $(ECO_TREE)/rtl --netlist $(ECO_ENGINE_FINAL).v \
	        --work $(ECO_BUILD)/ownchecks/reset_fourstate || failed=1; \
	done; \
	exit $$failed

# The ECO'd engine's abstract against 1.3's, and the M6 tracks reserved for the top
eco-abstract-check: $(ECO_ENGINE_FINAL).odb
	python3 scripts/eco_abstract.py --before $(ENGINE_VIEWS)/xpress_engine.lef --after $(ECO_ENGINE)/views/xpress_engine.lef \
	    --before-def $(ENGINE_FINAL).def --after-def $(ECO_ENGINE_FINAL).def

# The 1.4 top's layout against 1.3's: the DEF must be the same file, byte for byte
.PHONY: eco-top-frozen
eco-top-frozen: $(ECO_TOP_FINAL).def
	@if cmp $(TOP_FINAL).def $(ECO_TOP_FINAL).def; then \
	    echo "TOP FROZEN PASS: $(ECO_TOP_FINAL).def equals $(TOP_FINAL).def"; \
	else \
	    echo "TOP FROZEN FAIL: $(ECO_TOP_FINAL).def differs from $(TOP_FINAL).def"; exit 1; \
	fi

# Picture of the ECO's area: the cells that it removed from 1.3 and those that it added
ECO_PICTURE_AREA ?= 80 36 99 70
.PHONY: eco-picture
eco-picture: $(ECO_ENGINE)/final/eco_area.png

$(ECO_ENGINE)/final/eco_area.png: $(ECO_ENGINE_FINAL).odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --before $(ENGINE_FINAL).def --after $(ECO_ENGINE_FINAL).def \
	    --lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    --area $(ECO_PICTURE_AREA) --out $(basename $@).svg
	convert $(basename $@).svg $@
