# yachats-tr: make ci runs what CI runs; make help lists the targets.

.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS = track_channel yachats_tr

include flow/flow.mk
include scripts/checks.mk
-include tests/faults/faults.mk
-include flow/handoff.mk
-include scripts/hold.mk
-include scripts/power.mk
-include releases/releases.mk
-include tests/handoff_reset.mk

.PHONY: help
help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make test-model     reference model tests"
	@echo "make bench          signoff lock, design and bench at both levels"
	@echo "make mutants        signoff coverage and mutants at both levels"
	@echo "make flow-ci        partition through global placement, its checks and equivalence"
	@echo "make early          signoff --early at both levels"
	@echo "make ci             flow-ci, early, the model's tests, bench, mutants and the handoff reset bench"
	@echo "make signoff        both levels from RTL to GDS, a whole sign-off of each, the own checks and the handoff reset bench"
	@echo "make handoff-reset  the handoff reset bench on the RTL; handoff-reset-against-2.1 on release 2.1's, where it must fail"
	@echo "make signoff-1.2    releases 1.0, 1.1 and 1.2 rebuilt as released, their DEFs checked against the run records"
	@echo "make faults         deliberate faults of the erasure and re-timing logic, each caught by a bench run"
	@echo "make checks         the project's own checks on the latest saved stage of each level"
	@echo "make pictures       the routed pictures in doc/images"
	@echo "make handoff        GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make check-views    each level's Liberty against its netlist and SPEF, and the LEFs read back"
	@echo "make hold-report    the figures of doc/hold.rst from the latest layouts and sign-off runs"
	@echo "make power-table    power by SRAM, partition and top from the sign-off runs; make power-idle with idle tracks"
	@echo "make correlation    the flow's slack against sign-off's, 20 worst paths a mode and corner"
	@echo "make flow-parts     cells of the top's parts, each synthesized alone"
	@echo "make flow-place-LEVEL, flow-views-track_channel, flow-check-LEVEL   physical stages"

# reference model and cases
.PHONY: cases test-model
cases:
	$(PYTHON) model/generate_cases.py

test-model:
	$(PYTHON) -m pytest -q tests/model

# sign-off, one folder a run
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_LEVELS = $(addsuffix _r2,$(LEVELS))

.PHONY: bench mutants early
bench:
	for config in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$$config.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$config.bench || exit 1; \
	done

mutants:
	for config in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$$config.toml --only coverage,mutants --out $(SIGNOFF_OUT)/$$config.mutants || exit 1; \
	done

early: $(track_channel_DEF)/3_3_place_gp.def $(yachats_tr_WORK)/synth/netlist.v
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/track_channel_r2.toml --early $(track_channel_DEF)/3_3_place_gp.def \
	    --out $(SIGNOFF_OUT)/track_channel_r2.early
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/yachats_tr_r2.toml --early $(yachats_tr_WORK)/synth/netlist.v \
	    --out $(SIGNOFF_OUT)/yachats_tr_r2.early

$(track_channel_DEF)/3_3_place_gp.def: $(track_channel_RESULTS)/3_3_place_gp.odb

.PHONY: ci
ci: flow-ci early test-model bench mutants handoff-reset

# every level from RTL to GDS, a whole sign-off of each (the partition first), then the own checks
# and the handoff reset bench
SIGNOFF_INPUTS = $(track_channel_RESULTS)/6_final.gds $(track_channel_VIEWS) $(yachats_tr_RESULTS)/6_final.gds

.PHONY: signoff
signoff: $(SIGNOFF_INPUTS)
	status=0; \
	for config in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory handoff-reset || status=1; \
	exit $$status
