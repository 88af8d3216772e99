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

# Layout
LAYPNR           := laypnr
LAYPNR_RUN        = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Sign-off
SIGNOFF          := signoff
SIGNOFF_HOME     := /opt/signoff
