# ============================================================================
# Makefile : synthesis, layout and models of Poblano-KVT
# ============================================================================

.PHONY: all model

all: place-ci

include tools/tools.mk
include flow/flow.mk
include ci.mk
include scripts/checks.mk
include signoff.mk
include handoff.mk

model:
	$(MAKE) -C model/murphi
