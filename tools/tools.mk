# Tool commands

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route, running the flow's OpenROAD Tcl
PLACE_ROUTE = laypnr -exit

# Pictures of a layout, from its DEF
LAYOUT_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

TOOL_VERSIONS = gatesyn --version; laypnr -version; openroad -version
include tools/eqcheck.mk

# Stage hooks that use the router's own commands
export FLOW_HOOKS := $(CURDIR)/tools/hooks
