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

# Netlist simulation with delays from the layout
# $(call SIM_DEFINE,names) defines macros for the sources.
# $(call SIM_SDF,scope,file,macros) annotates the typical values of an SDF
# file, the wires at the ports of the scope included and the macro cells timed
# at their pins. $(call SIM_TIMING_CHECKS,file) lists every timing check
# violation in the file and leaves the outputs known.
# $(call SIM_RANDOM_START,seed) starts every flop and latch at a random value.
sim_comma := ,
sim_empty :=
sim_space := $(sim_empty) $(sim_empty)
SIM_DEFINE = $(addprefix -D,$(1))
SIM_SDF = -sdf typ:$(1)=$(2) -sdf_port_wires -sdf_macro $(subst $(sim_space),$(sim_comma),$(strip $(3)))
SIM_TIMING_CHECKS = +no_notifier -tchk_report $(1)
SIM_RANDOM_START = -initreg random:$(1)
# $(call SIM_TWO_STATE_START,seed,module) runs the instances of an RTL module
# in two states, every register from a random value.
SIM_TWO_STATE_START = --two-state=random:$(1) --two-state-module $(2)

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = SYNTH="$(SYNTH)" SYNTH_RUN="$(SYNTH_RUN)" PNR_RUN="$(PNR_RUN)" EQUIV="$(EQUIV)" tools/equiv.sh
