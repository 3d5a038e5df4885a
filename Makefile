# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off of Naknek-MCW
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: all test ci lock bench-signoff early signoff model clean help

all: test

# ----------------------------------------------------------------------------
# Included stages
# ----------------------------------------------------------------------------

include tb/bench.mk
include flow/mcw_part.mk
include flow/ir_eco.mk
include flow/mcw_top.mk
include model/murphi/model.mk
include model/proofs/proofs.mk
include scripts/scan_shift.mk
include scripts/checks.mk
include scripts/ir_map.mk
include scripts/bist_gatesim.mk
include scripts/virus_activity.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Tests run on every landing
# ----------------------------------------------------------------------------

test: ci

# The top's mutant analysis is the longest step. Its first part keeps two
# threads busy for about 15 minutes and its mutant runs use every thread it
# is given, so it gets three quarters of the threads and every other check
# runs beside it on the rest. Each check's output is printed whole when it
# ends.
CI_SIDE_THREADS = $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) / 4 : 1 )))
CI_TOP_THREADS  = $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) - $(THREADS) / 4 : 1 )))

ci:
	$(MAKE) --no-print-directory --output-sync=target -j $$(( $(CI_SIDE_THREADS) + 1 )) \
	  THREADS=$(CI_SIDE_THREADS) TOP_CHECK_THREADS=$(CI_TOP_THREADS) ci-checks

.PHONY: ci-checks bench-signoff-top bench-signoff-part early-part early-top early-part-views
ci-checks: lock bench-signoff xcheck proofs proofs-bad early check-part-floorplan check-part-floorplan-bad

lock:
	$(SIGNOFF) lock

TOP_CHECK_THREADS ?= $(THREADS)

bench-signoff: bench-signoff-top bench-signoff-part

bench-signoff-top:
	$(SIGNOFF) run signoff/mcw_top.toml --only lock,design,bench,coverage,mutants -j $(TOP_CHECK_THREADS)

# Mutants of the partition repeat the same bench through one partition and
# run in the full sign-off.
bench-signoff-part:
	$(SIGNOFF) run signoff/mcw_part.toml --only lock,design,bench,coverage -j $(THREADS)

# The top is judged against views of the placed partition. The views need a
# make of their own, since their source stage is read with the makefile.
early: early-part early-top

early-part: $(PART)/3_place.odb
	$(SIGNOFF) run signoff/mcw_part.toml --early $< -j $(THREADS)

early-part-views: $(PART)/3_place.odb
	$(MAKE) mcw_part-views PART_VIEW_SOURCE=3_place THREADS=1

early-top: $(TOP)/1_synth.v early-part-views
	$(SIGNOFF) run signoff/mcw_top.toml -D part_build=$(PART) --early $< -j $(THREADS)

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS, the partition's IR ECO included, since the
# hand-off and the gate-level BIST take the partition from it. Each sign-off
# run and each project check then runs even where an earlier one failed, and
# the target fails at the end if any of them did.
PROJECT_CHECKS := scan-shift-part scan-shift-top flat-timing-part flat-timing layout-metrics-part \
                  layout-metrics-top layout-metrics-bad check-top-floorplan proofs ir-map-part ir-map-top ir-map-bad \
                  bist-gatesim

.PHONY: flat-timing-part
flat-timing-part:
	$(MAKE) flat-timing FLAT_DESIGN=mcw_part

signoff:
	$(MAKE) mcw_part-final mcw_part-views mcw_top-final mcw_part-ir-eco
	status=0; \
	for config in mcw_part mcw_part_ir_eco mcw_top; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) || { echo "FAILED signoff/$$config.toml"; status=1; }; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) $$check SCAN_SHIFT_PART_STAGE=6_final SCAN_SHIFT_TOP_STAGE=6_final || { echo "FAILED $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/*
