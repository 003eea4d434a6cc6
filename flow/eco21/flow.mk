# Release 2.1: the metal-only ECO of each level on release 2.0's routed database. Each level's
# edit table moves spare inputs off their ties and cuts register inputs; the changed nets lose
# their wires and are routed again in a session of their own below the held masks, with every
# other net held; their wires are spliced into the edited DEF, which becomes the variant's
# database for the flow's final steps. No cell is added, removed, moved or resized.

ECO21_TOP_LAYER = Metal3
ECO21_VIEW_DIR = $(FLOW_BUILD)/track_channel/views_eco21
ECO21_VIEWS = $(ECO21_VIEW_DIR)/track_channel.lef $(foreach role,$(VIEW_ROLES),$(ECO21_VIEW_DIR)/track_channel_$(role).lib)
track_channel_ECO21_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(track_channel_SYNTH_LEFS)
yachats_tr_ECO21_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(yachats_tr_SYNTH_LEFS) $(ECO21_VIEW_DIR)/track_channel.lef
$(foreach role,$(VIEW_ROLES),$(eval track_channel_ECO21_LIBS_$(role) = $(track_channel_LIBS_$(role))))
$(foreach role,$(VIEW_ROLES),$(eval yachats_tr_ECO21_LIBS_$(role) = $(STDCELL_LIB_$(role)) $(SRAM_LIB_$(role)) \
    $(ECO21_VIEW_DIR)/track_channel_$(role).lib))

# The top's final steps take the ECO'd partition's views and GDS in place of release 2.0's.
track_channel_ECO21_ORFS_ARGS =
yachats_tr_ECO21_ORFS_ARGS = VIEWS=$(ECO21_VIEW_DIR) \
    ADDITIONAL_GDS="$(PLATFORM_DIR)/gds/$(SRAM).gds $(track_channel_WORK)/results/ihp-sg13g2/track_channel/eco21/6_final.gds"
track_channel_ECO21_INPUTS =
yachats_tr_ECO21_INPUTS = $(ECO21_VIEWS) $(track_channel_WORK)/results/ihp-sg13g2/track_channel/eco21/6_final.gds

define eco21_level
$(1)_ECO21_RESULTS := $$($(1)_WORK)/results/ihp-sg13g2/$(1)/eco21
$(1)_ECO21_DEF := $$($(1)_DEF)/eco21
$(1)_ECO21_REPORTS := $$($(1)_WORK)/reports/eco21

$$(eval $$(call stamp_rule,$(1)_eco21,flow/eco21/eco21_edit.tcl flow/eco21/$(1)_edits.tcl \
    flow/eco21/eco21_route.tcl flow/eco21/splice_def.py flow/eco21/eco21_load.tcl))

# the edit on release 2.0's routed database
$$($(1)_ECO21_DEF)/5_1_edit.def: $$($(1)_RESULTS)/6_final.odb $$(call stamp,$(1)_eco21)
	mkdir -p $$($(1)_ECO21_RESULTS) $$(@D) $$($(1)_ECO21_REPORTS)
	ODB=$$< EDITS=flow/eco21/$(1)_edits.tcl CHANGED_NETS=$$(@D)/changed_nets.txt OUTPUT=$$($(1)_ECO21_RESULTS)/5_1_edit.odb \
	    DEF=$$@ $$(PNR_RUN) flow/eco21/eco21_edit.tcl > $$(@D)/5_1_edit.log 2>&1 || { tail $$(@D)/5_1_edit.log; exit 1; }
	grep -E '^(moved|changed nets)' $$(@D)/5_1_edit.log

# the changed nets alone, routed with every other net held
$$($(1)_ECO21_DEF)/5_2_route.def: $$($(1)_ECO21_DEF)/5_1_edit.def $$($(1)_ECO21_INPUTS)
	LEFS="$$($(1)_ECO21_LEFS)" DEF=$$< CHANGED_NETS=$$(@D)/changed_nets.txt MIN_ROUTING_LAYER=Metal2 \
	    ECO_TOP_LAYER=$$(ECO21_TOP_LAYER) REPORT_DIR=$$($(1)_ECO21_REPORTS) OUTPUT=$$@ \
	    $$(PNR_RUN) flow/eco21/eco21_route.tcl > $$(@D)/5_2_route.log 2>&1 || { tail $$(@D)/5_2_route.log; exit 1; }
	grep -E '^(held nets|routing violations)|Total wire length on LAYER' $$(@D)/5_2_route.log

# their wires in the edited DEF, and the database made from it
$$($(1)_ECO21_RESULTS)/6_1_fill.odb: $$($(1)_ECO21_DEF)/5_2_route.def
	python3 flow/eco21/splice_def.py --edited $$($(1)_ECO21_DEF)/5_1_edit.def --routed $$< \
	    --changed $$($(1)_ECO21_DEF)/changed_nets.txt --out $$($(1)_ECO21_DEF)/5_3_splice.def | tee $$($(1)_ECO21_DEF)/splice.log
	LEFS="$$($(1)_ECO21_LEFS)" DEF=$$($(1)_ECO21_DEF)/5_3_splice.def OUTPUT=$$@ \
	    $$(PNR_RUN) flow/eco21/eco21_load.tcl > $$($(1)_ECO21_DEF)/6_1_fill.log 2>&1 || { tail $$($(1)_ECO21_DEF)/6_1_fill.log; exit 1; }
	cp $$($(1)_RESULTS)/6_final.sdc $$(@D)/6_1_fill.sdc
	cp $$($(1)_RESULTS)/6_final.sdc $$(@D)/5_route.sdc

# final database, GDS, DEF, netlist, and timing in both modes at every corner
$$($(1)_ECO21_RESULTS)/6_final.odb: $$($(1)_ECO21_RESULTS)/6_1_fill.odb
	$$($(1)_ORFS) FLOW_VARIANT=eco21 $$($(1)_ECO21_ORFS_ARGS) do-6_final.sdc do-6_report do-gds
	ODB=$$@ DEF=$$($(1)_ECO21_DEF)/6_final.def $$(PNR_RUN) flow/scripts/write_def.tcl > $$($(1)_ECO21_DEF)/6_final.log 2>&1
	$$(foreach mode,func shift,$$(foreach role,$$(VIEW_ROLES),\
	    PROJECT_DIR=$$(CURDIR) PLATFORM_DIR=$$(PLATFORM_DIR) LEVEL=$(1) MODE=$$(mode) CORNER=$$(role) \
	    ODB=$$@ REPORT=$$($(1)_ECO21_REPORTS)/6_final LIBS="$$($(1)_ECO21_LIBS_$$(role))" \
	    RULES=$$(EXTRACTION_RULES) $$(PNR_RUN) flow/scripts/report_timing.tcl \
	    > $$($(1)_ECO21_REPORTS)/6_final.$$(mode).$$(role).log 2>&1 && \
	    sed -n '/ clocks$$$$/,$$$$p' $$($(1)_ECO21_REPORTS)/6_final.$$(mode).$$(role).log && )) true

$$($(1)_ECO21_RESULTS)/6_final.gds $$($(1)_ECO21_DEF)/6_final.def: $$($(1)_ECO21_RESULTS)/6_final.odb

.PHONY: eco21-$(1)
eco21-$(1): $$($(1)_ECO21_RESULTS)/6_final.gds
endef

$(eval $(call eco21_level,track_channel))
$(eval $(call eco21_level,yachats_tr))

# views of the ECO'd partition, each corner in a session of its own, as release 2.0's
$(ECO21_VIEW_DIR)/views.sdc: $(VIEW_DIR)/views.sdc
	mkdir -p $(@D) && cp $< $@

$(ECO21_VIEW_DIR)/track_channel_%.lib: $(track_channel_ECO21_RESULTS)/6_final.odb $(ECO21_VIEW_DIR)/views.sdc
	SCAN_ENABLE_FREE=1 VIEW_CORNER=$* VIEW_ROLE=$* VIEW_LIBS="$(track_channel_LIBS_$*)" \
	    ODB=$< VIEW_STAGE=6 VIEW_SDC=$(@D)/views.sdc VIEW_DIR=$(@D) VIEW_NAME=track_channel \
	    VIEW_RULES=$(EXTRACTION_RULES) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/scripts/partition_views.tcl \
	    > $(@D)/$*.log 2>&1 || { tail $(@D)/$*.log; exit 1; }
	python3 flow/scripts/view_latency.py $@ | tee $(@D)/$*.latency.txt

$(ECO21_VIEW_DIR)/track_channel.lef: $(ECO21_VIEW_DIR)/track_channel_slow.lib

.PHONY: eco21-views
eco21-views: $(ECO21_VIEWS)

# Synthesis of the patched RTL, as the flow's own: sign-off's netlist of the changed function and
# the equivalence proofs' hints. The partition is a black box at the top, as in release 2.0.
track_channel_ECO21_RTL = $(call json_list,designs/track_channel_eco21.json,files)
yachats_tr_ECO21_RTL = $(call json_list,designs/yachats_tr_eco21.json,files)

define eco21_synth
$$(eval $$(call stamp_rule,$(1)_eco21_synth,constraints/$(1)/func.sdc tools/synth.tcl $$($(1)_RTL) \
    eco/release-2.1/01-code-rtl.patch))
$$($(1)_WORK)/synth_eco21/netlist.v: $$(call stamp,$(1)_eco21_synth) | $$(ECO21_SRC)/done
	@test -n "$$($(1)_ECO21_RTL)" || { echo "no RTL files for $(1) in its eco21 design"; exit 1; }
	rm -rf $$(@D) && mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES="$$($(1)_ECO21_RTL)" SYNTH_INCLUDES= \
	    SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_PARAMETERS="$$(SYNTH_PARAMETERS)" SYNTH_LIBS="$$($(1)_SYNTH_LIBS)" \
	    SYNTH_LEFS="$$($(1)_SYNTH_LEFS)" SYNTH_SDC=constraints/$(1)/func.sdc \
	    $$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	sed -i -E 's/^( *($$(subst $$(space),|,$$(strip $$($(1)_BLACKBOXES) -)))) #\(.*\) (\S+ \()$$$$/\1 \3/' $$@

.PHONY: eco21-synth-$(1) eco21-equivalence-$(1)
eco21-synth-$(1): $$($(1)_WORK)/synth_eco21/netlist.v

# the ECO'd netlist against the patched RTL, with the patched synthesis' stages as hints
eco21-equivalence-$(1): $$($(1)_ECO21_RESULTS)/6_final.odb $$($(1)_WORK)/synth_eco21/netlist.v
	mkdir -p $$($(1)_ECO21_REPORTS)/equivalence
	ODB=$$< NETLIST=$$($(1)_ECO21_REPORTS)/equivalence/routed.v $$(PNR_RUN) flow/scripts/write_netlist.tcl \
	    > $$($(1)_ECO21_REPORTS)/equivalence/netlist.log 2>&1
	$$(call prove_equivalence,$(1),$$($(1)_ECO21_REPORTS)/equivalence/routed.v,$$($(1)_ECO21_REPORTS)/equivalence/proof,$$($(1)_ECO21_RTL),$$($(1)_EQUIVALENCE_LIBS),$$($(1)_EQUIVALENCE_CLOCKS),$$($(1)_WORK)/synth_eco21/stages,$$(SYNTH_PARAMETERS),$$($(1)_BLACKBOXES))
endef

track_channel_EQUIVALENCE_LIBS = $(SLOW_STDCELL_LIB)
yachats_tr_EQUIVALENCE_LIBS = $(yachats_tr_SYNTH_LIBS)
track_channel_EQUIVALENCE_CLOCKS = clk
yachats_tr_EQUIVALENCE_CLOCKS = sclk dclk rclk tclk
$(eval $(call eco21_synth,track_channel))
$(eval $(call eco21_synth,yachats_tr))

# Deliberate fault of the partition's ECO: bit 4 of the zero detect left on its tie, so that a
# reliability of 16 would leave as 17. The faulty ECO is made in a folder of its own and must fail
# the bench on the final netlist (sign-off's gatesim, with that folder as the flow's).
ECO21_FAULT = build/eco21/fault
ECO21_FAULT_FLOW = $(ECO21_FAULT)/track_channel

.PHONY: eco21-fault
eco21-fault: $(track_channel_ECO21_RESULTS)/6_final.odb $(track_channel_WORK)/synth_eco21/netlist.v
	rm -rf $(ECO21_FAULT) && mkdir -p $(ECO21_FAULT_FLOW)/def/eco21 $(ECO21_FAULT_FLOW)/synth_eco21 \
	    $(ECO21_FAULT_FLOW)/results/ihp-sg13g2/track_channel/eco21
	grep -v 'u_nor2_1 B {soft_data' flow/eco21/track_channel_edits.tcl > $(ECO21_FAULT)/edits.tcl
	test $$(wc -l < $(ECO21_FAULT)/edits.tcl) -eq $$(( $$(wc -l < flow/eco21/track_channel_edits.tcl) - 1 ))
	ODB=$(track_channel_RESULTS)/6_final.odb EDITS=$(ECO21_FAULT)/edits.tcl CHANGED_NETS=$(ECO21_FAULT)/changed_nets.txt \
	    OUTPUT=$(ECO21_FAULT)/5_1_edit.odb DEF=$(ECO21_FAULT)/5_1_edit.def $(PNR_RUN) flow/eco21/eco21_edit.tcl \
	    > $(ECO21_FAULT)/5_1_edit.log 2>&1 || { tail $(ECO21_FAULT)/5_1_edit.log; exit 1; }
	LEFS="$(track_channel_ECO21_LEFS)" DEF=$(ECO21_FAULT)/5_1_edit.def CHANGED_NETS=$(ECO21_FAULT)/changed_nets.txt \
	    MIN_ROUTING_LAYER=Metal2 ECO_TOP_LAYER=$(ECO21_TOP_LAYER) REPORT_DIR=$(ECO21_FAULT) OUTPUT=$(ECO21_FAULT)/5_2_route.def \
	    $(PNR_RUN) flow/eco21/eco21_route.tcl > $(ECO21_FAULT)/5_2_route.log 2>&1 || { tail $(ECO21_FAULT)/5_2_route.log; exit 1; }
	python3 flow/eco21/splice_def.py --edited $(ECO21_FAULT)/5_1_edit.def --routed $(ECO21_FAULT)/5_2_route.def \
	    --changed $(ECO21_FAULT)/changed_nets.txt --out $(ECO21_FAULT_FLOW)/def/eco21/6_final.def > $(ECO21_FAULT)/splice.log
	cp $(track_channel_WORK)/synth_eco21/netlist.v $(ECO21_FAULT_FLOW)/synth_eco21/
	cp $(track_channel_ECO21_RESULTS)/6_final.gds $(ECO21_FAULT_FLOW)/results/ihp-sg13g2/track_channel/eco21/
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/track_channel_eco21.toml --only gatesim -D flow=$(ECO21_FAULT_FLOW) \
	    --out $(ECO21_FAULT)/signoff > $(ECO21_FAULT)/signoff.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|N/A) |SIGNOFF' $(ECO21_FAULT)/signoff.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  gatesim' $(ECO21_FAULT)/signoff.log; then \
	    echo "eco21-fault PASS: the bench fails on the ECO with bit 4 of the zero detect left on its tie"; \
	else echo "eco21-fault FAIL: the faulty ECO passes the bench on gates"; exit 1; fi

# the ECO'd partition's LEF against release 2.0's: pins and obstructions
.PHONY: eco21-compare-lef
eco21-compare-lef: $(ECO21_VIEW_DIR)/track_channel.lef $(VIEW_DIR)/track_channel.lef
	python3 flow/eco21/compare_lef.py $(VIEW_DIR)/track_channel.lef $(ECO21_VIEW_DIR)/track_channel.lef

# what the ECO changed at each level: spares used by group, nets with their layers before and
# after, masks
.PHONY: eco21-report
eco21-report: $(track_channel_ECO21_DEF)/6_final.def $(yachats_tr_ECO21_DEF)/6_final.def
	$(foreach level,track_channel yachats_tr,python3 flow/eco21/eco21_report.py --start $($(level)_DEF)/6_final.def \
	    --final $($(level)_ECO21_DEF)/6_final.def --changed $($(level)_ECO21_DEF)/changed_nets.txt \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --level $(level) | tee $($(level)_ECO21_DEF)/report.txt &&) true

# Hand-off views of release 2.1: the hand-off targets on the ECO'd layouts and the ECO'd partition's
# views, in build/handoff_eco21. The ECO's products are taken as they are, never remade there.
ECO21_HANDOFF_PRODUCTS = $(track_channel_ECO21_RESULTS)/6_final.odb $(track_channel_ECO21_RESULTS)/6_final.gds \
    $(yachats_tr_ECO21_RESULTS)/6_final.odb $(yachats_tr_ECO21_RESULTS)/6_final.gds $(ECO21_VIEWS)

.PHONY: handoff-2.1
handoff-2.1: $(ECO21_HANDOFF_PRODUCTS)
	$(MAKE) --no-print-directory handoff check-views HANDOFF_DIR=$(abspath build/handoff_eco21) VIEW_DIR=$(ECO21_VIEW_DIR) \
	    track_channel_RESULTS=$(track_channel_ECO21_RESULTS) yachats_tr_RESULTS=$(yachats_tr_ECO21_RESULTS) \
	    $(addprefix -o ,$(ECO21_HANDOFF_PRODUCTS))

# the routed pictures of release 2.1 in doc/images: the spare cells in use outlined in cyan and the
# changed nets' wires in yellow
eco21_picture = mkdir -p build/pictures/eco21 && \
    DEF=$($(1)_ECO21_DEF)/6_final.def LEFS="$($(1)_ECO21_LEFS)" CHANGED_NETS=$($(1)_ECO21_DEF)/changed_nets.txt \
    IMAGE=build/pictures/eco21/$(1).png WIDTH=900 SPARE_DRAW=build/pictures/eco21/$(1).spares.draw \
    $(VIEWER_RUN) flow/eco21/eco21_picture.tcl > build/pictures/eco21/$(1).log 2>&1 \
    || { tail -5 build/pictures/eco21/$(1).log; exit 1; }; \
    grep '^marked' build/pictures/eco21/$(1).log && \
    python3 flow/eco21/eco21_wires.py $($(1)_ECO21_DEF)/6_final.def $($(1)_ECO21_DEF)/changed_nets.txt --width 900 \
        > build/pictures/eco21/$(1).nets.draw && \
    convert build/pictures/eco21/$(1).png -fill none -stroke yellow -strokewidth 2 \
        -draw "$$(cat build/pictures/eco21/$(1).nets.draw)" -fill none -stroke cyan -strokewidth 2 \
        -draw "$$(cat build/pictures/eco21/$(1).spares.draw)" -colors 128 doc/images/$(1)_eco21_routed.png

.PHONY: eco21-pictures
eco21-pictures: $(track_channel_ECO21_DEF)/6_final.def $(yachats_tr_ECO21_DEF)/6_final.def
	$(call eco21_picture,track_channel)
	$(call eco21_picture,yachats_tr)

# worst setup and hold slack through each changed net, before and after the ECO, in both modes at
# the slow and fast corners, in build/flow/LEVEL/reports/eco21/paths.txt
ECO21_PATH_CORNERS = slow fast
eco21_paths_session = PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$($(1)_ECO21_LIBS_$(4))" \
    ODB=$($(1)_WORK)/results/ihp-sg13g2/$(1)/$(2)/6_final.odb SDC=constraints/$(1)/$(3).sdc CORNER=$(4) \
    RULES=$(EXTRACTION_RULES) SPEF=$($(1)_ECO21_REPORTS)/paths/$(2).$(3).$(4).spef \
    CHANGED_NETS=$($(1)_ECO21_DEF)/changed_nets.txt OUTPUT=$($(1)_ECO21_REPORTS)/paths/$(2).$(3).$(4).txt \
    $(PNR_RUN) flow/eco21/eco21_paths.tcl > $($(1)_ECO21_REPORTS)/paths/$(2).$(3).$(4).log 2>&1

.PHONY: eco21-paths
eco21-paths: $(track_channel_ECO21_RESULTS)/6_final.odb $(yachats_tr_ECO21_RESULTS)/6_final.odb
	@$(foreach level,track_channel yachats_tr,mkdir -p $($(level)_ECO21_REPORTS)/paths && \
	    $(foreach version,base eco21,$(foreach mode,func shift,$(foreach corner,$(ECO21_PATH_CORNERS),\
	        $(call eco21_paths_session,$(level),$(version),$(mode),$(corner)) || exit 1;))) \
	    { printf "%-6s %-5s %-40s %17s %17s\n" mode corner net "setup before/after" "hold before/after"; \
	      $(foreach mode,func shift,$(foreach corner,$(ECO21_PATH_CORNERS),\
	        paste $($(level)_ECO21_REPORTS)/paths/base.$(mode).$(corner).txt $($(level)_ECO21_REPORTS)/paths/eco21.$(mode).$(corner).txt \
	        | awk -v mode=$(mode) -v corner=$(corner) '{ printf "%-6s %-5s %-40s %8s %8s %8s %8s\n", mode, corner, $$1, $$2, $$5, $$3, $$6 }';)) \
	    } | tee $($(level)_ECO21_REPORTS)/paths.txt;)
