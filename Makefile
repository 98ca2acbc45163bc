BUILD ?= build
NPROC ?= 4

# MACHINE PATHS
# The machine's environment sets these; a runner that starts with an empty environment gets the
# same places.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: all help
all: views

# MAKE INCLUDES
include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tb/bench.mk
include formal/model.mk
include tests/tests.mk

# HELP
help:
	@echo "make sim | model | synth | place-rre_slice | route-rre_slice | place-methone_rre | route-methone_rre | views | verif | signoff | ci"

# TEST COMMAND
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF OF EVERY LEVEL
.PHONY: signoff
signoff:
	scripts/signoff.sh
