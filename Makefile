SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_JOBS ?= 8

.PHONY: all bench ci signoff
all: top-final-views part-final-views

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

# SIGN-OFF
# Both levels are rebuilt to GDS and each is judged whole, then the project's own checks run on the final layouts.
# Every part runs, and the target fails if any of them failed.
signoff: top-final-views part-final-views
	status=0; \
	signoff run signoff/ipte_part.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/ipte.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k flat-timing targets ir-drop scan-shift four-state power-sources-check SCAN_STAGE=6_final || status=1; \
	exit $$status
