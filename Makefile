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
-include eco/eco21.mk
-include flow/eco21/flow.mk

.PHONY: help
help:
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make test-model     reference model tests"
	@echo "make bench          signoff lock, design and bench at both levels"
	@echo "make mutants        signoff coverage and mutants at both levels"
	@echo "make flow-ci        partition through global placement, its checks and equivalence"
	@echo "make early          signoff --early at both levels"
	@echo "make ci             flow-ci, early, the model's tests, bench and mutants, and the bench of release 2.1"
	@echo "make signoff        release 2.1: release 2.0 rebuilt and checked, the ECO of both levels, a whole sign-off of each and the own checks"
	@echo "make signoff-2.0    release 2.0: both levels from RTL to GDS, a whole sign-off of each and the own checks"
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
	@echo "make eco21-sources  release 2.1's patches applied to a copy in build/eco21/src, with its cases"
	@echo "make eco21-bench     signoff lock, design and bench of release 2.1 at both levels; eco21-mutants likewise"
	@echo "make eco21-against-2.0   release 2.1's bench run erasures on release 2.0's RTL, which must fail"
	@echo "make eco21-LEVEL     release 2.1's ECO of a level on release 2.0's routed database; eco21-views, the partition's views"
	@echo "make eco21-equivalence-LEVEL   the ECO'd netlist against the patched RTL"
	@echo "make eco21-report, eco21-paths, eco21-pictures   the ECO's changes, slack through its nets, its pictures"
	@echo "make eco21-checks    the own checks on release 2.1's layouts; eco21-check-NAME for one"
	@echo "make eco21-fault, eco21-compare-lef, eco21-hold-report, handoff-2.1   the ECO's fault, LEF, hold report, views"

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
ci: flow-ci early test-model bench mutants eco21-bench

# release 2.0: every level from RTL to GDS, a whole sign-off of each (the partition first), then
# the own checks
SIGNOFF_INPUTS = $(track_channel_RESULTS)/6_final.gds $(track_channel_VIEWS) $(yachats_tr_RESULTS)/6_final.gds

.PHONY: signoff-2.0
signoff-2.0: $(SIGNOFF_INPUTS)
	status=0; \
	for config in $(SIGNOFF_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# release 2.1: release 2.0's levels from RTL to GDS, their final DEFs checked against run 031's, the
# metal-only ECO of each, a whole sign-off of each ECO'd level (the partition first), then the own
# checks on release 2.1's layouts and the ECO's deliberate fault
ECO21_SIGNOFF_INPUTS = $(track_channel_ECO21_RESULTS)/6_final.gds $(ECO21_VIEWS) $(yachats_tr_ECO21_RESULTS)/6_final.gds \
    $(track_channel_WORK)/synth_eco21/netlist.v $(yachats_tr_WORK)/synth_eco21/netlist.v

.PHONY: signoff check-release-2.0
check-release-2.0: $(track_channel_RESULTS)/6_final.odb $(yachats_tr_RESULTS)/6_final.odb
	sha256sum -c releases/2.0.def.sha256
	@echo "check-release-2.0 PASS: release 2.0's final DEFs equal run 031's"

signoff: check-release-2.0 $(ECO21_SIGNOFF_INPUTS)
	status=0; \
	for config in $(ECO21_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory eco21-checks || status=1; \
	$(MAKE) --no-print-directory eco21-compare-lef eco21-fault || status=1; \
	exit $$status
