# Release 1.2: the own checks, hand-off views, hold report and power table of release 1.2's top, with
# release 1.1's partition. They are release 1.1's targets, run on release 1.2's patched copy and
# products.

ECO12_CHECK_DIR = $(abspath build/checks_eco12)
ECO12_SIGNOFF_yachats_tr = $(abspath build/signoff/yachats_tr_eco12)

# release 1.1's own targets, pointed at release 1.2's copy, top and sign-off folder
eco12_make = $(MAKE) --no-print-directory ECO_SRC=$(ECO12_SRC) ECO_DESIGN=$(yachats_tr_ECO12_DESIGN) \
    ECO_RESULTS_yachats_tr=$(ECO_FLOW)/yachats_tr/results/ihp-sg13g2/yachats_tr/eco12 \
    ECO_DEF_yachats_tr=$(ECO_FLOW)/yachats_tr/def/eco12 \
    ECO_SYNTH_yachats_tr=$(ECO_FLOW)/yachats_tr/synth_eco12/netlist.v \
    ECO_SIGNOFF_yachats_tr=$(ECO12_SIGNOFF_yachats_tr) ECO_CHECK_DIR=$(ECO12_CHECK_DIR) \
    ECO_HANDOFF_DIR=$(abspath build/handoff_eco12) ECO_HOLD_DIR=$(abspath build/hold_eco12) \
    ECO_POWER_DIR=$(abspath build/power_eco12) ECO_SCRATCH=$(abspath build/eco12/checks)

.PHONY: eco12-checks eco12-handoff eco12-check-views eco12-hold-report eco12-power-table
eco12-checks eco12-handoff eco12-check-views eco12-hold-report eco12-power-table: $(ECO12_SRC)/done
	@set -o pipefail; $(eco12_make) $(subst eco12-,eco-,$@) | sed 's/^eco-/eco12-/'

ifneq ($(wildcard eco/eco12.mk),)
handoff: eco12-handoff
check-views: eco12-check-views
endif
