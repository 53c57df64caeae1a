# Tools by step

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Floorplan, placement and timing
# ROUTER_SETTINGS: the router's own settings, which the layout scripts call by name
ROUTER_SETTINGS = tools/router_settings.tcl
PNR = laypnr -no_splash -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Equivalence
EQUIV = tools/eqcheck.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_FILES = tools/eqcheck.sh tools/eqcheck_job.yaml
