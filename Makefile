# Methone-RRE implementation. Results go to build/, which should be a link to a cache folder.
BUILD ?= build
NPROC ?= 4

.PHONY: all help
all: views

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tb/bench.mk
include formal/model.mk
include tests/tests.mk

help:
	@echo "make sim | model | synth | place | route | views | signoff | ci"

# TEST COMMAND
.PHONY: ci
ci:
	scripts/ci.sh

# SIGN-OFF OF EVERY LEVEL
.PHONY: signoff
signoff:
	scripts/signoff.sh
