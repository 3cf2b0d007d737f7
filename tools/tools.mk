# Tools of the flow, named once; the Makefile uses only these variables.

# synthesis: SYNTH_CMD BLOCK OUT_DIR
SYNTH_CMD = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# place and route: BLOCK=NAME $(PNR_CMD) SCRIPT
PNR_CMD = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = laypnr -version

# simulation and equivalence
SIM_CMD = poppy sim
SIM_VERSION = poppy --version
EQUIV_CMD = eqcheck --config
EQUIV_VERSION = eqcheck --version

# equivalence of a block's netlist with its RTL: $(EQUIV_CHECK) BLOCK NETLIST
EQUIV_CHECK = tclsh tools/equiv.tcl
