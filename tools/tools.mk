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

# Gate-level run of placed netlists: $(call GATE_SIM,FILES.f,TOP,SEED,PLUSARGS).
# The cells run without their specify blocks, which hold only zero delays, and
# the SRAMs with their functional model. The run exits 1 on $error.
GATE_SIM = poppy sim -f $(1) --top $(2) --seed $(3) -nospecify +define+FUNCTIONAL \
  --threads 2 --build-threads 2 $(4)

# RTL run of a testbench with the kit's cell models:
# $(call RTL_SIM,FILES.f,TOP,SEED,PLUSARGS). It exits 0 even when the bench
# fails, so the caller reads the bench's last line.
RTL_SIM = poppy sim -f $(1) --top $(2) --seed $(3) --threads 2 --build-threads 2 $(4)
