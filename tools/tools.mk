# ==============================================================================
# tools.mk    Tool commands of the build
# ==============================================================================

# Synthesis, by a Tcl script of its own
SYNTH      := gatesyn
SYNTH_RUN   = $(SYNTH) tools/synth.tcl

# Place and route, which takes OpenROAD's command line and Tcl
PNR        := laypnr
PNR_RUN     = $(PNR) -exit

# Simulation and equivalence
SIM        := poppy
# Four-state simulation of a netlist or the RTL: files, then --top and plusargs
SIM_RUN     = $(SIM) sim -nospecify
EQUIV      := eqcheck
EQUIV_RUN   = tools/equiv.sh
# The ECO netlist against the A-step netlist
EQUIV_ECO_RUN = tools/equiv_eco.sh
