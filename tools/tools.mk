# Tool commands. Every other make file and script reaches the tools only through these variables.

# SIMULATION
SIM ?= poppy

# SYNTHESIS
SYNTH ?= gatesyn

# PLACE AND ROUTE
PNR ?= laypnr
PNR_RUN = $(PNR) -exit

# EQUIVALENCE
EQUIV ?= eqcheck

# VIEWER, open tools
OPENROAD ?= openroad
