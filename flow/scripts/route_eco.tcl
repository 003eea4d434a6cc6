# ECO on the routed design, before fill: on extracted wires, cells on paths that miss the margin at
# the slow corner first take larger sizes in place (no new cells, no moves); registers that still
# miss it then take their clock later, where their outputs have time to spare and their inputs
# keep hold at both corners, by the margin that the flow gives. The new repeaters are placed and
# routed incrementally.
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] extraction.tcl]

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set spef [file rootname $::env(ODB)]
read_corner_parasitics $::env(RULES) slow $spef.slow.spef slow
read_corner_parasitics $::env(RULES) fast $spef.fast.spef fast
puts "before the ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc masters {} {
    lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }
}

global_route -start_incremental
set before [masters]
repair_timing -setup -setup_margin $::env(ECO_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp {*}$::env(ECO_REPAIR_ARGS)
set resized [llength [lmap old $before new [masters] { expr {$old eq $new ? [continue] : 1} }]]
set added [delay_captures $::env(ECO_CLOCK) $::env(ECO_CELL) $::env(ECO_MARGIN)]
detailed_placement
global_route -end_incremental
if {$added || $resized} {
    detailed_route -output_drc [file rootname $::env(ODB)].eco_drc.rpt -verbose 1
    read_corner_parasitics $::env(RULES) slow $spef.slow.spef slow
    read_corner_parasitics $::env(RULES) fast $spef.fast.spef fast
    puts "after the ECO, $resized cells resized, $added repeaters:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_db $::env(ODB)
}
file delete $spef.slow.spef $spef.fast.spef
