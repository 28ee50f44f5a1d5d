SHELL := /bin/bash
export PYTHON ?= python3
export BUILD_ROOT := build

.PHONY: all ci check cases model-test bench signoff-check signoff-early signoff drc-extra own-checks clean

all: place

include model/Makefile.model
include flow/Makefile.flow
include flow/Makefile.views
include scripts/Makefile.checks

# CI
ci:
	scripts/ci.sh

# SIGN-OFF
signoff-check:
	signoff run signoff/cta.toml --only lock,design,bench --out build/signoff_check

signoff-early: place
	signoff run signoff/cta.toml --early build/cta/3_place.odb --out build/signoff_early

# FULL SIGN-OFF
# The whole block is rebuilt to GDS and the views, then judged by the sign-off command and by the project's own
# checks, which all run even when one fails. RECORD=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan check-scan reset-sim scan-shift grid-em grid-rails trunk-rule clock-util antenna-strict
OWN_FAULTS := check-floorplan-fault check-scan-fault peak-power-fault scan-shift-fault grid-em-fault grid-rails-fault trunk-rule-fault clock-util-fault antenna-strict-fault macro-diodes-fault wire-type-fault checker-fault

signoff: gds views
	signoff run signoff/cta.toml $(RECORD) --out build/signoff/cta > build/signoff_cta.log 2>&1; \
	    status=$$?; tail -n 40 build/signoff_cta.log; \
	    $(MAKE) own-checks; own=$$?; \
	    [ $$status -eq 0 ] && [ $$own -eq 0 ]

# The kit's extra DRC rule sets, which every other run leaves out as a release does above 10,000 cells. The
# configuration is signoff/cta.toml with only that switch turned on; on this die the run takes about 3.5 hours.
drc-extra: gds
	mkdir -p build/signoff_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/cta.toml > build/signoff_extra/cta_extra.toml
	grep -q '^extra_rules = true$$' build/signoff_extra/cta_extra.toml
	signoff run build/signoff_extra/cta_extra.toml --only drc --out build/signoff/drc_extra

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS) $(OWN_FAULTS); do \
	    if $(MAKE) --no-print-directory $$target > build/own_$$target.log 2>&1; then echo "PASS $$target"; \
	    else echo "FAIL $$target (build/own_$$target.log)"; failed="$$failed $$target"; fi; \
	done; \
	[ -z "$$failed" ]

clean:
	rm -rf build/cta build/signoff_check build/signoff_early
