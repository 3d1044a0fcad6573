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

# GDS streaming
STREAM := klayout
STREAM_RUN = $(STREAM) -zz -r

# Simulation
# Call as $(call SIM_RUN,top,sources,run options). The modules of the files
# in $(call SIM_LIBRARY,files) are compiled only where the sources use them.
SIM := poppy
SIM_THREADS := 4
SIM_FILE_LIST := -f
SIM_LIBRARY = $(addprefix -v ,$(1))
SIM_RUN = $(SIM) sim --top $(1) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(2) $(3)

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = SYNTH="$(SYNTH)" SYNTH_RUN="$(SYNTH_RUN)" PNR_RUN="$(PNR_RUN)" EQUIV="$(EQUIV)" tools/equiv.sh
