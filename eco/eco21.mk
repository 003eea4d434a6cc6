# Release 2.1: the erasure code as a metal-only ECO on release 2.0's routed levels. The patches in
# eco/release-2.1 change RTL, model and bench. They are applied, in name order, to a copy of the
# project's files in ECO21_SRC, where the patched generator writes the copy's own test cases. The
# released files stay as they are.

ECO21_SRC = build/eco21/src
ECO21_PATCHES = $(sort $(wildcard eco/release-2.1/*.patch))
ECO21_FILES := $(shell git ls-files -- Makefile design.json designs flow/flow.mk flow/handoff.mk flow/scripts \
    flow/track_channel flow/yachats_tr tools constraints rtl model tb tests scripts 2>/dev/null)

# the copy is made again when a patch or a copied file changes content
$(eval $(call stamp_rule,eco21_sources,$(ECO21_PATCHES) $(ECO21_FILES)))
$(ECO21_SRC)/done: $(call stamp,eco21_sources)
	@test -n "$(ECO21_FILES)" -a -n "$(ECO21_PATCHES)" || { echo "no project files or patches listed"; exit 1; }
	@echo "copying $(words $(ECO21_FILES)) project files to $(ECO21_SRC) and applying $(words $(ECO21_PATCHES)) patches"
	@work=$(ECO21_SRC).new.$$$$; rm -rf $$work && mkdir -p $$work && \
	tar cf - $(ECO21_FILES) | tar xf - -C $$work && \
	for patch in $(ECO21_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $$work -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done && \
	( cd $$work && $(PYTHON) model/generate_cases.py > generate_cases.log 2>&1 || { tail -5 generate_cases.log; exit 1; } ) && \
	rm -rf $(ECO21_SRC) && mv $$work $(ECO21_SRC)
	touch $@

.PHONY: eco21-sources eco21-test-model eco21-bench eco21-mutants
eco21-sources: $(ECO21_SRC)/done

# the model's tests, and sign-off's bench, coverage and mutants, on the patched copy
ECO21_LEVELS = track_channel_eco21 yachats_tr_eco21

eco21-test-model: $(ECO21_SRC)/done
	cd $(ECO21_SRC) && $(PYTHON) -m pytest -q tests/model

eco21-bench: $(ECO21_SRC)/done
	for level in $(ECO21_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$$level.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$$level.bench || exit 1; \
	done

eco21-mutants: $(ECO21_SRC)/done
	for level in $(ECO21_LEVELS); do \
	    $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/$$level.toml --only coverage,mutants --out $(SIGNOFF_OUT)/$$level.mutants || exit 1; \
	done

# The bench run erasures on release 2.0's RTL: with release 2.1's bench and cases it must fail, which
# shows that the run tells the two releases apart.
ECO21_AGAINST_20 = build/eco21/against-2.0

.PHONY: eco21-against-2.0
eco21-against-2.0: $(ECO21_SRC)/done
	rm -rf $(ECO21_AGAINST_20) && mkdir -p $(ECO21_AGAINST_20)
	cp -r $(ECO21_SRC)/tb $(ECO21_SRC)/tests $(ECO21_SRC)/model $(ECO21_AGAINST_20)/ && cp -r rtl $(ECO21_AGAINST_20)/rtl
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if "test=erasures " in run + " "]; \
	    assert len(design["bench"]["plusargs"]) == 1, "no run erasures"; \
	    text = json.dumps(design, indent=2).replace("build/eco21/src/", sys.argv[2] + "/"); open(sys.argv[3], "w").write(text)' \
	    designs/yachats_tr_eco21.json $(ECO21_AGAINST_20) $(ECO21_AGAINST_20)/design.json
	sed 's|designs/yachats_tr_eco21.json|$(ECO21_AGAINST_20)/design.json|' signoff/yachats_tr_eco21.toml \
	    > $(ECO21_AGAINST_20)/signoff.toml
	$(SIGNOFF) run -j $(SIGNOFF_CORES) $(ECO21_AGAINST_20)/signoff.toml --only design,bench \
	    --out $(ECO21_AGAINST_20)/out > $(ECO21_AGAINST_20)/signoff.log 2>&1; status=$$?; \
	grep -m 3 'BENCH FAIL' $(ECO21_AGAINST_20)/out/bench/*.log | cut -c1-200; tail -3 $(ECO21_AGAINST_20)/signoff.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  bench' $(ECO21_AGAINST_20)/signoff.log; then \
	    echo "eco21-against-2.0 PASS: the bench run erasures of release 2.1 fails on release 2.0's RTL"; \
	else echo "eco21-against-2.0 FAIL: the run does not fail on release 2.0's RTL"; exit 1; fi

# The project's own checks on release 2.1's layouts, run in the patched copy, whose RTL, bench, cases
# and checks are release 2.1's, on the ECO'd databases and their sign-off runs. The gate check of the
# top takes release 1.2's RTL from this repository's history.
ECO21_CHECK_DIR = $(abspath build/checks_eco21)
ECO21_CHECK_VARIABLES = FLOW_BUILD=$(FLOW_BUILD) CHECK_DIR=$(ECO21_CHECK_DIR) SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT)) \
    track_channel_RESULTS=$(track_channel_ECO21_RESULTS) yachats_tr_RESULTS=$(yachats_tr_ECO21_RESULTS) \
    track_channel_DEF=$(track_channel_ECO21_DEF) yachats_tr_DEF=$(yachats_tr_ECO21_DEF) VIEW_DIR=$(ECO21_VIEW_DIR) \
    CHECK_SYNTH_NETLISTS="$(yachats_tr_WORK)/synth_eco21/netlist.v $(track_channel_WORK)/synth_eco21/netlist.v" \
    'signoff_netlist=$$(SIGNOFF_OUT)/$$(1)_eco21/layout/final.v' \
    'signoff_spef=$$(SIGNOFF_OUT)/$$(1)_eco21/parasitics/$$(SIGNOFF_CORNER_$$(2)).spef'

.PHONY: eco21-checks
eco21-checks: $(ECO21_SRC)/done
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(ECO21_SRC) checks $(ECO21_CHECK_VARIABLES)

eco21-check-%: $(ECO21_SRC)/done
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(ECO21_SRC) check-$* $(ECO21_CHECK_VARIABLES)

# the hold report of release 2.1's layouts and sign-off runs, in build/checks_eco21/hold
.PHONY: eco21-hold-report
eco21-hold-report: $(ECO21_SRC)/done
	GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(ECO21_SRC) hold-report $(ECO21_CHECK_VARIABLES) \
	    HOLD_DIR=$(ECO21_CHECK_DIR)/hold HOLD_RUN=033 \
	    HOLD_SIGNOFF_track_channel=$(abspath $(SIGNOFF_OUT))/track_channel_eco21 \
	    HOLD_SIGNOFF_yachats_tr=$(abspath $(SIGNOFF_OUT))/yachats_tr_eco21
