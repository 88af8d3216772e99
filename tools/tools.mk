# ============================================================================
# tools.mk : tool commands and options of the flow
# ============================================================================

THREADS          ?= 4

# Synthesis
GATESYN          := gatesyn
SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx*DC*
SYNTH_RUN         = $(GATESYN) tools/synth.tcl

# Layout, layout pictures and GDS streaming
PNR_RUN           = tools/pnr.sh
PICTURE_RUN       = tools/picture.sh
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# Simulation, lint and equivalence
SIM_RUN           = tools/sim.sh
LINT_RUN          = tools/lint.sh
EQUIV_RUN         = tools/eqcheck.sh

# Formal proofs
SBY              := sby

# Sign-off
SIGNOFF          := signoff
SIGNOFF_HOME     := /opt/signoff
