SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_JOBS ?= 8

.PHONY: all bench ci
all: part-place

include flow/flow.mk
include model/model.mk
include flow/checks.mk

# FUNCTION AT BOTH LEVELS
bench:
	signoff run signoff/ipte_part.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/checks/ipte_part.function
	signoff run signoff/ipte.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/checks/ipte.function

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
