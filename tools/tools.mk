# Tool commands and options

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Floorplan, power grid, placement and repair
PNR := laypnr
PNR_RUN = $(PNR) -no_splash -no_init -exit
FLOW_HOOKS := $(abspath tools/flow_hooks.tcl)
export FLOW_HOOKS

# Pictures and checks on DEF
VIEWER := openroad
VIEWER_RUN = $(VIEWER) -no_splash -no_init -exit
VIEWER_GUI = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -no_init -gui
