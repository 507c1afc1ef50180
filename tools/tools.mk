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
# Four-state simulation of a netlist or the RTL: files, then --top and plusargs.
# Its threads are held to THREADS, because it takes more than two cores by
# default and CI runs makes side by side.
SIM_RUN     = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS)
EQUIV      := eqcheck
EQUIV_RUN   = tools/equiv.sh
export EQUIV_THREADS = $(THREADS)
# The ECO netlist against the A-step netlist
EQUIV_ECO_RUN = tools/equiv_eco.sh
