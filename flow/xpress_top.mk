# Compressor top, from its synthesized netlist to the final layout

ENGINE_VIEWS := $(ENGINE)/views
ENGINE_STAGE ?= final/xpress_engine
ENGINE_LIBS := $(foreach corner,ss ff tt,$(ENGINE_VIEWS)/xpress_engine_$(corner).lib)
TOP_VIEWS := $(ENGINE_VIEWS)/xpress_engine.lef $(ENGINE_VIEWS)/xpress_engine_ss.lib $(ENGINE_VIEWS)/xpress_engine_ff.lib
TOP_FLOW := flow/lib.tcl flow/xpress_top/setup.tcl $(TOP_SDC) $(CELL_LISTS) $(TOP_VIEWS) $(wildcard tools/hooks/*.tcl)

.PHONY: engine-views top-floorplan top-pdn top-scan top-place top-picture top-check-channels top-ir top clean-top \
        top-cts top-route top-eco top-final top-gds top-final-picture

# Engine views for the top, from the engine's database at ENGINE_STAGE. Each view is
# written in a session of its own.
engine-views: $(ENGINE_VIEWS)/xpress_engine.lef $(ENGINE_LIBS)

$(ENGINE_VIEWS)/views.stamp: FORCE $(ENGINE)/$(ENGINE_STAGE).odb
	$(call stamp,$(ENGINE)/$(ENGINE_STAGE).odb flow/xpress_engine/abstract.tcl flow/xpress_engine/track_fill.tcl flow/lib.tcl $(ENGINE_SDC),STAGE=$(ENGINE_STAGE))

$(ENGINE_VIEWS)/xpress_engine.lef: $(ENGINE_VIEWS)/views.stamp
	VIEW=lef ENGINE_DB=$(ENGINE)/$(ENGINE_STAGE).odb VIEWS_DIR=$(ENGINE_VIEWS) ENGINE_SDC=$(ENGINE_SDC) \
	$(PLACE_ROUTE) flow/xpress_engine/abstract.tcl 2>&1 | tee $(ENGINE_VIEWS)/lef.log

$(ENGINE_VIEWS)/xpress_engine_%.lib: $(ENGINE_VIEWS)/views.stamp
	VIEW=$$(echo $* | tr a-z A-Z) ENGINE_DB=$(ENGINE)/$(ENGINE_STAGE).odb VIEWS_DIR=$(ENGINE_VIEWS) ENGINE_SDC=$(ENGINE_SDC) \
	$(PLACE_ROUTE) flow/xpress_engine/abstract.tcl 2>&1 | tee $(ENGINE_VIEWS)/$*.log

# Layout stages, each from the database of the one before
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb $(TOP)/route/congestion.png

$(TOP)/floorplan.stamp: FORCE $(TOP)/synth/xpress_top.v $(TOP_VIEWS)
	$(call stamp,$(TOP)/synth/xpress_top.v flow/xpress_top/floorplan.tcl $(TOP_FLOW))
$(TOP)/pdn.stamp: FORCE $(TOP)/floorplan.odb
	$(call stamp,$(TOP)/floorplan.odb flow/xpress_top/pdn.tcl $(TOP_FLOW))
$(TOP)/scan.stamp: FORCE $(TOP)/pdn.odb
	$(call stamp,$(TOP)/pdn.odb flow/xpress_top/scan.tcl $(TOP_FLOW))
$(TOP)/place.stamp: FORCE $(TOP)/scan.odb
	$(call stamp,$(TOP)/scan.odb flow/xpress_top/place.tcl flow/xpress_top/scan_chains.tcl $(TOP_FLOW))
$(TOP)/cts.stamp: FORCE $(TOP)/place.odb
	$(call stamp,$(TOP)/place.odb flow/xpress_top/cts.tcl $(TOP_FLOW))
$(TOP)/route.stamp: FORCE $(TOP)/cts.odb
	$(call stamp,$(TOP)/cts.odb flow/xpress_top/route.tcl $(TOP_FLOW))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
$(TOP)/pdn.odb: $(TOP)/pdn.stamp
$(TOP)/scan.odb: $(TOP)/scan.stamp
$(TOP)/place.odb: $(TOP)/place.stamp
$(TOP)/cts.odb: $(TOP)/cts.stamp
$(TOP)/route.odb: $(TOP)/route.stamp

$(TOP)/floorplan.odb: TOP_START = $(TOP)/synth/xpress_top.v
$(TOP)/pdn.odb: TOP_START = $(TOP)/floorplan.odb
$(TOP)/scan.odb: TOP_START = $(TOP)/pdn.odb
$(TOP)/place.odb: TOP_START = $(TOP)/scan.odb
$(TOP)/cts.odb: TOP_START = $(TOP)/place.odb
$(TOP)/route.odb: TOP_START = $(TOP)/cts.odb

$(TOP)/%.odb:
	BUILD_DIR=$(TOP) FLOW_START=$(TOP_START) SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS) \
	$(PLACE_ROUTE) flow/xpress_top/$*.tcl 2>&1 | tee $(TOP)/$*.log

# Picture of the placed top
top-picture: $(TOP)/place/xpress_top.png

$(TOP)/place/xpress_top.png: $(TOP)/place.odb flow/xpress_top/picture.tcl
	PICTURE_DEF=$(TOP)/place.def PICTURE=$@ ENGINE_VIEWS=$(ENGINE_VIEWS) \
	$(LAYOUT_PICTURE) flow/xpress_top/picture.tcl 2>&1 | tee $(TOP)/picture.log

# Channels between the placed engines
top-check-channels: $(TOP)/place.odb
	python3 scripts/check_channels.py $(TOP)/place.def $(ENGINE_VIEWS)/xpress_engine.lef

# Static drop of the final top, from the modelled bumps, against the top's share of the
# drop. Each engine draws the power of its own sign-off run (runs/signoff.csv).
ENGINE_POWER_MW ?= $(shell awk -F, '$$1 == "xpress_engine" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
IR_LIMIT_PCT ?= 2.0
IR_START ?= $(TOP)/final/xpress_top.odb
top-ir: flow/xpress_top/ir.tcl
	@test -n "$(ENGINE_POWER_MW)" || { echo "no engine power in runs/signoff.csv"; exit 1; }
	BUILD_DIR=$(TOP) FLOW_START=$(IR_START) IR_REPORTS=$(TOP)/ir SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS) \
	ENGINE_POWER_MW=$(ENGINE_POWER_MW) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
	$(PLACE_ROUTE) flow/xpress_top/ir.tcl 2>&1 | tee $(TOP)/ir.log

top: top-place top-picture top-check-channels

clean-top:
	rm -rf $(TOP)

# Bump feed points for sign-off, from the power grid stage
.PHONY: top-bumps
top-bumps: $(TOP)/pdn.odb
	cp $(TOP)/power_sources.toml signoff/xpress_top.bumps.toml

# Congestion picture of the top's global routes, from the placed and clocked top
$(TOP)/route/congestion.png: $(TOP)/cts.odb flow/xpress_top/congestion.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(TOP)/cts.def PICTURE=$@ ENGINE_VIEWS=$(ENGINE_VIEWS) \
	$(LAYOUT_PICTURE) flow/xpress_top/congestion.tcl 2>&1 | tee $(TOP)/congestion_picture.log

# Final database, DEF and netlist, with the rows filled
TOP_FINAL := $(TOP)/final/xpress_top

top-final: $(TOP_FINAL).odb

# Timing ECO on the routed top
top-eco: $(TOP)/eco.odb

$(TOP)/eco.stamp: FORCE $(TOP)/route.odb
	$(call stamp,$(TOP)/route.odb flow/xpress_top/eco.tcl $(TOP_FLOW))

$(TOP)/eco.odb: $(TOP)/eco.stamp
	BUILD_DIR=$(TOP) FLOW_START=$(TOP)/route.odb SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS) \
	$(PLACE_ROUTE) flow/xpress_top/eco.tcl 2>&1 | tee $(TOP)/eco.log

$(TOP)/final.stamp: FORCE $(TOP)/eco.odb
	$(call stamp,$(TOP)/eco.odb flow/xpress_top/finish.tcl $(TOP_FLOW))

$(TOP_FINAL).odb: $(TOP)/final.stamp
	@mkdir -p $(dir $@)
	BUILD_DIR=$(TOP) FLOW_START=$(TOP)/eco.odb SDC=$(TOP_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS) FINAL_DIR=$(dir $@) \
	$(PLACE_ROUTE) flow/xpress_top/finish.tcl 2>&1 | tee $(TOP)/final.log

# Layout stream: the kit's cells, the engines' own stream and the final DEF, merged
top-gds: $(TOP_FINAL).gds

$(TOP_FINAL).gds: $(TOP_FINAL).odb $(ENGINE_FINAL).gds flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(TOP_FINAL).def --top xpress_top \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(ENGINE_VIEWS)/xpress_engine.lef \
	    --gds $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
	    --block-gds $(ENGINE_FINAL).gds --out $@ 2>&1 | tee $(TOP)/gds.log

# Picture of the final top
top-final-picture: $(TOP_FINAL).png

$(TOP_FINAL).png: $(TOP_FINAL).odb flow/xpress_top/picture.tcl
	PICTURE_DEF=$(TOP_FINAL).def PICTURE=$@ ENGINE_VIEWS=$(ENGINE_VIEWS) \
	$(LAYOUT_PICTURE) flow/xpress_top/picture.tcl 2>&1 | tee $(TOP)/final_picture.log
