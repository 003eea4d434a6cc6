# The project's own checks, on the latest saved stage of each level

# The checks use the levels and libraries of flow/flow.mk.
ifndef FLOW_BUILD
$(error scripts/checks.mk needs flow/flow.mk included first)
endif

CHECK_DIR = build/checks
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_STAGES = 6_final 5_route 4_cts 3_place
PDK_ROOT ?= /opt/pdk

# targets of the specification
CHECK_UTILIZATION_track_channel = 58
CHECK_UTILIZATION_yachats_tr = 52
CHECK_HOLD_SHARE = 8
CHECK_CHANNEL_LIMIT = 40
CHECK_OUTLINE_RATIO = 1.6
CHECK_INSERTION_LIMIT = 5.1
CHECK_TOP_SKEW_LIMIT = 0.8
CHECK_PARTITION_SKEW_LIMIT = 0.5
CHECK_CROSSING_LIMIT = 0.3
CHECK_CHAIN_BALANCE = 10

# Each check reads the latest saved stage of each level, unless CHECK_STAGE_LEVEL names one, and
# never rebuilds it.
check_stage = $(or $(CHECK_STAGE_$(1)),$(basename $(notdir $(firstword $(wildcard \
    $(foreach stage,$(CHECK_STAGES),$($(1)_RESULTS)/$(stage).odb))))))
check_odb = $($(1)_RESULTS)/$(call check_stage,$(1)).odb

# simulation models of the kit's cells and SRAM
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_CELL_MODELS = $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v
CHECK_MODELS = $(CHECK_CELL_MODELS) $(SRAM_MODELS)/$(SRAM).v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# libraries of each corner for the flat sessions; the partitions come as netlists
$(foreach role,$(VIEW_ROLES),$(eval CHECK_LIBS_$(role) = $(STDCELL_LIB_$(role)) $(SRAM_LIB_$(role))))

# $(call check_level_layout,LEVEL): netlist, parasitics and clock tree state of the level's saved
# stage in CHECK_DIR/LEVEL, redone only when the stage or its database changed
check_level_layout = odb=$(call check_odb,$(1)); out=$(CHECK_DIR)/$(1); \
    test -f "$$odb" || { echo "$(1): no saved stage among $(CHECK_STAGES)"; exit 1; }; \
    if ! grep -qx "stage $(call check_stage,$(1))" $$out/layout.txt 2>/dev/null || test "$$odb" -nt $$out/layout.txt; then \
        rm -rf $$out && mkdir -p $$out && \
        LIBS="$($(1)_SYNTH_LIBS)" ODB=$$odb OUT=$$out PLATFORM_DIR=$(PLATFORM_DIR) RULES=$(EXTRACTION_RULES) \
            $(CHECK_PNR_RUN) scripts/level_layout.tcl > $$out/layout.log 2>&1 \
            || { tail -5 $$out/layout.log; echo "$(1): netlist and parasitics failed"; exit 1; }; \
        echo "stage $(call check_stage,$(1))" >> $$out/layout.txt; \
    fi

check_field = $$(sed -n 's/^$(2) //p' $(CHECK_DIR)/$(1)/layout.txt)

# Each level's layout is read once a make call, the partition's first.
CHECK_LAYOUTS = $(CHECK_DIR)/track_channel/layout.txt $(CHECK_DIR)/yachats_tr/layout.txt

$(CHECK_LAYOUTS): check-force
	@$(call check_level_layout,$(notdir $(@D)))

$(CHECK_DIR)/yachats_tr/layout.txt: | $(CHECK_DIR)/track_channel/layout.txt

.PHONY: check-force check-reset check-scan check-scan-coverage check-flat-timing check-layout check-spares checks
check-force:

# all of them, one after another, each reported even when an earlier one fails
checks:
	@status=0; \
	for check in check-reset check-gate check-gate-top check-scan check-scan-coverage check-flat-timing check-layout \
	    check-spares; do \
	    $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$check || status=1; \
	done; \
	exit $$status

# Reset from X with all three resets, then traffic, a re-timing request and each reset alone, on the
# RTL and, where both exist, on the synthesized netlists.
CHECK_SYNTH_NETLISTS = $(yachats_tr_WORK)/synth/netlist.v $(track_channel_WORK)/synth/netlist.v

check-reset:
	@mkdir -p $(CHECK_DIR)/reset; status=0; \
	$(call check_simulate,reset_tb,FUNCTIONAL,,$(CHECK_MODELS) $(yachats_tr_RTL) scripts/reset_tb.sv) \
	    > $(CHECK_DIR)/reset/rtl.log 2>&1 || status=1; \
	echo "RTL: $$(grep -E 'RESET (PASS|FAIL)' $(CHECK_DIR)/reset/rtl.log || echo 'no result')"; \
	if ls $(CHECK_SYNTH_NETLISTS) > /dev/null 2>&1; then \
	    $(call check_simulate,reset_tb,FUNCTIONAL,,$(CHECK_MODELS) $(CHECK_SYNTH_NETLISTS) scripts/reset_tb.sv) \
	        > $(CHECK_DIR)/reset/netlist.log 2>&1 || status=1; \
	    echo "netlists: $$(grep -E 'RESET (PASS|FAIL)' $(CHECK_DIR)/reset/netlist.log || echo 'no result')"; \
	else \
	    echo "netlists: not run, no synthesized netlist of both levels"; \
	fi; \
	grep -hE ' is [01xz]+$$|rror' $(CHECK_DIR)/reset/*.log | head -20; \
	if [ $$status -eq 0 ]; then echo "check-reset PASS"; else echo "check-reset FAIL"; exit 1; fi

# The datapath clock gate of every partition, judged edge by edge in every bench run against a
# model of the gate from the partition's ports (scripts/gate_check.sv, bound into track_channel).
# GATE_RTL names another RTL folder, to run the check on a changed copy.
GATE_DIR = build/gate
GATE_RTL ?= rtl
GATE_TIME_LIMIT = 300
gate_bench = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; \
    print(value if isinstance(value, str) else " ".join(value))' $(yachats_tr_DESIGN) $(1))
GATE_BENCH = $(call gate_bench,files)
GATE_RUNS = $(patsubst +test=%,%,$(call gate_bench,plusargs))
GATE_TOP = $(call gate_bench,top)
GATE_FILES = $(patsubst rtl/%,$(GATE_RTL)/%,$(yachats_tr_RTL))

# A run passes when the bench passes and each partition's GATE line judged and held edges and
# found no error.
gate_verdict = awk -v run=$(1) ' \
    /^BENCH PASS$$/ { pass = 1 } \
    /^BENCH FAIL/ { fail = 1 } \
    /^GATE / { gates++; judged = judged " " $$3; held = held " " $$6; errors = errors " " $$8; \
        if ($$4 != "edges" || $$7 != "held," || $$9 != "errors" || $$3 == 0 || $$6 == 0 || $$8 != 0) bad = 1 } \
    END { ok = pass && !fail && gates == 4 && !bad; \
        printf "%-13s %s, judged%s, held%s, errors%s\n", run, ok ? "pass" : "FAIL", judged, held, errors; \
        exit !ok }' $(2)

.PHONY: check-gate
check-gate:
	@mkdir -p $(GATE_DIR); status=0; \
	test -n "$(GATE_RUNS)" -a -n "$(GATE_BENCH)" -a -n "$(GATE_TOP)" \
	    || { echo "no bench runs in $(yachats_tr_DESIGN)"; echo "check-gate FAIL"; exit 1; }; \
	echo "RTL $(GATE_RTL), per partition:"; \
	for run in $(GATE_RUNS); do \
	    log=$(GATE_DIR)/$$run.log; \
	    timeout $(GATE_TIME_LIMIT) $(call check_simulate,$(GATE_TOP),FUNCTIONAL,,$(CHECK_MODELS) $(GATE_FILES) \
	        $(GATE_BENCH) scripts/gate_check.sv) +test=$$run > $$log 2>&1 || { echo "$$run: exit $$?"; status=1; }; \
	    $(call gate_verdict,$$run,$$log) || { grep -v '^GATE' $$log | grep -m 3 -iE 'error|BENCH FAIL'; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-gate PASS"; else echo "check-gate FAIL"; exit 1; fi

# the top's clock gates against release 1.2: check-gate-top and check-gate-top-faults
include scripts/gate_check.mk

# Chains traced in each level's saved stage, then shifted at tclk: the partition's four alone, and
# the top's sixteen through the partitions' netlists.
check-scan: $(CHECK_LAYOUTS)
	@status=0; \
	for level in track_channel yachats_tr; do \
	    out=$(CHECK_DIR)/$$level; \
	    if [ $$level = yachats_tr ]; then odb=$(call check_odb,yachats_tr); chains=$(CHECK_DIR)/track_channel/chains.txt; \
	    else odb=$(call check_odb,track_channel); chains=""; fi; \
	    PARTITION_CHAINS=$$chains ODB=$$odb TRACE=$$out/chains.txt INCLUDE=$$out/scan_chains.svh \
	        CHAIN_BALANCE=$(CHECK_CHAIN_BALANCE) $(CHECK_PNR_RUN) scripts/scan_chains.tcl > $$out/chains.log 2>&1 \
	        || { grep -E 'FAIL|rror' $$out/chains.log; echo "$$level: chain trace failed"; exit 1; }; \
	    echo "$$level $$(sed -n 's/^stage //p' $$out/layout.txt): $$(grep '^chains:' $$out/chains.log)"; \
	done; \
	$(call check_simulate,scan_tb,,$(CHECK_DIR)/track_channel,$(CHECK_CELL_MODELS) $(CHECK_DIR)/track_channel/netlist.v \
	    scripts/scan_tb.sv) > $(CHECK_DIR)/track_channel/scan.log 2>&1 || status=1; \
	$(call check_simulate,scan_tb,FUNCTIONAL TOP_LEVEL,$(CHECK_DIR)/yachats_tr,$(CHECK_MODELS) \
	    $(CHECK_DIR)/yachats_tr/netlist.v $(CHECK_DIR)/track_channel/netlist.v scripts/scan_tb.sv) \
	    > $(CHECK_DIR)/yachats_tr/scan.log 2>&1 || status=1; \
	for level in track_channel yachats_tr; do \
	    grep -E '^chain [0-9]+: .*(but|never)' $(CHECK_DIR)/$$level/scan.log; \
	    echo "$$level shift: $$(grep -E 'SCAN (PASS|FAIL)' $(CHECK_DIR)/$$level/scan.log || echo 'no result')"; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-scan PASS"; else echo "check-scan FAIL"; exit 1; fi

# Every flip-flop of a level must be a scan flop and lie on a traced chain, the top's counted by its
# own segments, but the spare flops (*u_spares*), which stand off the chains with their inputs tied
# and count apart: the plan gives one a spare group. The trace and the shift alone would pass a flop
# that no chain reaches.
CHECK_SPARE_FLOPS_track_channel = $(CHECK_SPARE_GROUPS_track_channel)
CHECK_SPARE_FLOPS_yachats_tr = $(CHECK_SPARE_GROUPS_yachats_tr)
check-scan-coverage: check-scan
	@status=0; \
	for level in track_channel yachats_tr; do \
	    out=$(CHECK_DIR)/$$level; field=flops; test $$level = yachats_tr && field=top; \
	    planned=$(CHECK_SPARE_FLOPS_track_channel); test $$level = yachats_tr && planned=$(CHECK_SPARE_FLOPS_yachats_tr); \
	    test -s $$out/chains.txt -a -s $$out/netlist.v || { echo "$$level: no chain trace"; status=1; continue; }; \
	    flops=$$(grep -cE '^ *sg13g2_s?df' $$out/netlist.v); \
	    scan=$$(grep -cE '^ *sg13g2_sdf' $$out/netlist.v); \
	    spares=$$(grep -E '^ *sg13g2_sdf' $$out/netlist.v | grep -c 'u_spares'); \
	    chained=$$(awk -v field=$$field '{ for (i = 1; i < NF; i++) if ($$i == field) sum += $$(i + 1) } \
	        END { print sum + 0 }' $$out/chains.txt); \
	    verdict=ok; test $$flops -eq $$scan -a $$((scan - spares)) -eq $$chained -a $$spares -eq $$planned \
	        || { verdict=FAIL; status=1; }; \
	    echo "$$verdict $$level: $$flops flops, $$scan scan flops, $$chained on the chains, $$spares spare flops off them (planned $$planned)"; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-scan-coverage PASS"; else echo "check-scan-coverage FAIL"; exit 1; fi

# Spare cells of each level's saved stage: the plan's groups, every kind in each, fixed, and the
# largest distance from a logic cell to a spare of each kind. The spares that a metal-only change
# has connected are reported by group and kind. They still count as spares for the limits, since
# the limits hold the groups as placed, and the distance to the spares left is reported beside.
CHECK_SPARE_GROUPS_track_channel = 15
CHECK_SPARE_GROUPS_yachats_tr = 34
CHECK_SPARE_DISTANCE_track_channel = 200
CHECK_SPARE_DISTANCE_yachats_tr = 450
# the strip west of the partitions holds only the sample port buffers, served by the partitions' spares
CHECK_SPARE_WEST_yachats_tr = --served-west-of 30.24

check-spares:
	@status=0; \
	$(foreach level,$(LEVELS),$(PYTHON) scripts/spare_check.py $($(level)_DEF)/$(call check_stage,$(level)).def \
	    --level $(level) --groups $(CHECK_SPARE_GROUPS_$(level)) --max-distance $(CHECK_SPARE_DISTANCE_$(level)) $(CHECK_SPARE_WEST_$(level)) || status=1;) \
	if [ $$status -eq 0 ]; then echo "check-spares PASS"; else echo "check-spares FAIL"; exit 1; fi

# Setup and hold of the flat design in both modes, one corner a session, on the netlists and
# parasitics that sign-off wrote for each level, so that the wires are sign-off's own. The clocks
# are propagated, since sign-off's netlists are routed.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typical = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
signoff_netlist = $(SIGNOFF_OUT)/$(1)_r2/layout/final.v
signoff_spef = $(SIGNOFF_OUT)/$(1)_r2/parasitics/$(SIGNOFF_CORNER_$(2)).spef
SIGNOFF_TIMING_INPUTS = $(foreach level,track_channel yachats_tr,$(call signoff_netlist,$(level)) \
    $(foreach role,$(VIEW_ROLES),$(call signoff_spef,$(level),$(role))))

check-flat-timing:
	@mkdir -p $(CHECK_DIR)/timing; status=0; \
	for file in $(SIGNOFF_TIMING_INPUTS); do \
	    test -s $$file || { echo "$$file: missing, sign-off has not run on this layout"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-flat-timing FAIL"; exit 1; fi; \
	$(foreach level,track_channel yachats_tr,\
	    echo "$(level): $$(ls -l --time-style=+%F.%R $(call signoff_netlist,$(level)) | awk '{print $$7, $$6}')"; ) \
	$(foreach mode,func shift,$(foreach role,$(VIEW_ROLES),\
	    CORNERS=$(role) CORNER_ROLE=$(role) MODE=$(mode) SDC=constraints/yachats_tr/$(mode).sdc CLOCK_TREES=1 \
	    $(call check_flat_signoff,$(role)) $(CHECK_PNR_RUN) scripts/flat_timing.tcl \
	    > $(CHECK_DIR)/timing/$(mode).$(role).log 2>&1 || status=1; \
	    grep -E '^(func|shift) |^flat timing|^parasitics|rror' $(CHECK_DIR)/timing/$(mode).$(role).log \
	        || { echo "$(mode) $(role): no result"; status=1; }; )) \
	if [ $$status -eq 0 ]; then echo "check-flat-timing PASS"; else echo "check-flat-timing FAIL"; exit 1; fi

check_flat_signoff = TOP=yachats_tr PARTITION=track_channel LIBS_$(1)="$(CHECK_LIBS_$(1))" \
    TOP_NETLIST=$(call signoff_netlist,yachats_tr) PARTITION_NETLIST=$(call signoff_netlist,track_channel) \
    TOP_SPEF_$(1)=$(call signoff_spef,yachats_tr,$(1)) PARTITION_SPEF_$(1)=$(call signoff_spef,track_channel,$(1))

# the netlists and parasitics of the flow's saved stages, for the clock figures
check_flat_environment = TOP=yachats_tr PARTITION=track_channel \
    TOP_NETLIST=$(CHECK_DIR)/yachats_tr/netlist.v PARTITION_NETLIST=$(CHECK_DIR)/track_channel/netlist.v \
    $(foreach role,$(VIEW_ROLES),LIBS_$(role)="$(CHECK_LIBS_$(role))" TOP_SPEF_$(role)=$(CHECK_DIR)/yachats_tr/$(role).spef \
        PARTITION_SPEF_$(role)=$(CHECK_DIR)/track_channel/$(role).spef)

# The flow's timing of each level's final database beside sign-off's, in both modes at every corner:
# the flow's own report session, and a session in the timer that sign-off runs on sign-off's
# netlist and parasitics, with the partition by its timing views at the top as in both. The table
# holds each side's worst endpoints and fails on a difference over the limit. CORRELATION_SCRIPTS
# names another copy of the flow's report and extraction scripts, to compare an earlier version.
CORRELATION_DIR ?= build/corr
CORRELATION_SCRIPTS ?= flow/scripts
CORRELATION_ENDPOINTS = 20
CORRELATION_LIMIT = 0.030
CORRELATION_LEVELS = track_channel yachats_tr
CHECK_STA_RUN = sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

correlation_case = base=$(CORRELATION_DIR)/$(1).$(2).$(3); \
    PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) MODE=$(2) CORNER=$(3) \
        ODB=$($(1)_RESULTS)/6_final.odb REPORT=$(CORRELATION_DIR)/reports/$(1) LIBS="$($(1)_LIBS_$(3))" \
        RULES=$(EXTRACTION_RULES) SIDE=flow REPORT_SCRIPT=$(CORRELATION_SCRIPTS)/report_timing.tcl OUT=$$base.flow.tsv \
        $(CHECK_PNR_RUN) scripts/correlation.tcl > $$base.flow.log 2>&1 \
        || { tail -3 $$base.flow.log; echo "$(1) $(2) $(3): flow session failed"; status=1; }; \
    SIDE=signoff LEVEL=$(1) CORNER=$(3) LIBS="$($(1)_LIBS_$(3))" NETLIST=$(call signoff_netlist,$(1)) \
        SPEF=$(call signoff_spef,$(1),$(3)) SDC=constraints/$(1)/$(2).sdc OUT=$$base.signoff.tsv \
        $(CHECK_STA_RUN) scripts/correlation.tcl > $$base.signoff.log 2>&1 \
        || { tail -3 $$base.signoff.log; echo "$(1) $(2) $(3): sign-off session failed"; status=1; };

.PHONY: correlation
correlation:
	@mkdir -p $(CORRELATION_DIR)/reports; status=0; \
	for file in $(SIGNOFF_TIMING_INPUTS) $(foreach level,$(CORRELATION_LEVELS),$($(level)_RESULTS)/6_final.odb) \
	    $(CORRELATION_SCRIPTS)/report_timing.tcl $(CORRELATION_SCRIPTS)/extraction.tcl; do \
	    test -s $$file || { echo "$$file: missing"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "correlation FAIL"; exit 1; fi; \
	$(foreach level,$(CORRELATION_LEVELS),$(foreach mode,func shift,$(foreach role,$(VIEW_ROLES),\
	    $(call correlation_case,$(level),$(mode),$(role))))) \
	if [ $$status -ne 0 ]; then echo "correlation FAIL"; exit 1; fi; \
	SIDE=table DIR=$(CORRELATION_DIR) TABLE=$(CORRELATION_DIR)/correlation.txt LEVELS="$(CORRELATION_LEVELS)" \
	    MODES="func shift" CORNERS="$(VIEW_ROLES)" ENDPOINTS=$(CORRELATION_ENDPOINTS) LIMIT=$(CORRELATION_LIMIT) \
	    tclsh scripts/correlation.tcl || { echo "correlation FAIL"; exit 1; }; \
	echo "correlation PASS"

# Area figures of each level, the hold report, and the clock trees at the slow corner: the
# partition's alone, then all of them flat in both modes
CHECK_HOLD_REPORT = $(CHECK_DIR)/hold_report.txt

check-layout: $(CHECK_LAYOUTS)
	@mkdir -p $(CHECK_DIR)/layout; status=0; \
	for level in track_channel yachats_tr; do \
	    if [ $$level = yachats_tr ]; then odb=$(call check_odb,yachats_tr); stage=$(call check_stage,yachats_tr); \
	        utilization=$(CHECK_UTILIZATION_yachats_tr); \
	    else odb=$(call check_odb,track_channel); stage=$(call check_stage,track_channel); \
	        utilization=$(CHECK_UTILIZATION_track_channel); fi; \
	    echo "$$level $$stage"; \
	    LEVEL=$$level STAGE=$$stage ODB=$$odb PARTITION=track_channel UTILIZATION=$$utilization \
	        HOLD_SHARE=$(CHECK_HOLD_SHARE) CHANNEL_LIMIT=$(CHECK_CHANNEL_LIMIT) OUTLINE_RATIO=$(CHECK_OUTLINE_RATIO) \
	        HOLD_ROW=$(CHECK_DIR)/layout/$$level.hold $(CHECK_PNR_RUN) scripts/layout_figures.tcl \
	        > $(CHECK_DIR)/layout/$$level.log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL) |rror' $(CHECK_DIR)/layout/$$level.log; \
	done; \
	{ echo "Hold and delay cells by level, over each level's standard-cell area"; echo; \
	  printf "%-14s %-9s %6s %10s %12s %8s %7s\n" level stage cells "area um2" "cells um2" share limit; \
	  cat $(CHECK_DIR)/layout/track_channel.hold $(CHECK_DIR)/layout/yachats_tr.hold; } > $(CHECK_HOLD_REPORT) \
	    || status=1; \
	echo "hold report: $(CHECK_HOLD_REPORT)"; \
	echo "track_channel clock tree, alone"; \
	CORNERS=slow MODE=func SDC=constraints/track_channel/func.sdc CLOCK_TREES=$(call check_field,track_channel,clock_tree) \
	    TOP=track_channel PARTITION= TOP_NETLIST=$(CHECK_DIR)/track_channel/netlist.v LIBS_slow="$(CHECK_LIBS_slow)" \
	    TOP_SPEF_slow=$(CHECK_DIR)/track_channel/slow.spef SRAM=$(SRAM) INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) \
	    SKEW_LIMIT_sclk=$(CHECK_PARTITION_SKEW_LIMIT) CROSSING_LIMIT=$(CHECK_CROSSING_LIMIT) \
	    $(CHECK_PNR_RUN) scripts/clock_figures.tcl > $(CHECK_DIR)/layout/track_channel_clocks.log 2>&1 || status=1; \
	grep -E '^(ok|FAIL|N/A) |^     |rror' $(CHECK_DIR)/layout/track_channel_clocks.log; \
	trees=$$(( $(call check_field,track_channel,clock_tree) && $(call check_field,yachats_tr,clock_tree) )); \
	for mode in func shift; do \
	    echo "clock trees across the levels, flat, $$mode"; \
	    CORNERS=slow MODE=$$mode SDC=constraints/yachats_tr/$$mode.sdc CLOCK_TREES=$$trees \
	        SRAM=$(SRAM) INSERTION_LIMIT=$(CHECK_INSERTION_LIMIT) SKEW_LIMIT_sclk=$(CHECK_TOP_SKEW_LIMIT) \
	        PARTITION_SKEW_LIMIT=$(CHECK_PARTITION_SKEW_LIMIT) CROSSING_LIMIT=$(CHECK_CROSSING_LIMIT) \
	        $(call check_flat_environment) $(CHECK_PNR_RUN) scripts/clock_figures.tcl \
	        > $(CHECK_DIR)/layout/clocks_$$mode.log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|N/A) |^     |rror' $(CHECK_DIR)/layout/clocks_$$mode.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-layout PASS"; else echo "check-layout FAIL"; exit 1; fi
