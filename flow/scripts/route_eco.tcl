# ECO on the routed design, before fill, in one of two kinds (ECO_KIND).
# setup: on extracted wires, cells on paths that miss the margin at the slow corner first take larger
# sizes in place (no new cells, no moves); registers that still miss it then take their clock later,
# where their outputs have time to spare and their inputs keep hold at both corners, by the margin
# that the flow gives.
# hold: paths that miss hold by the margin, at either corner, under the constraints given (the
# shift mode's, whose crossings between trees the functional mode does not time), get delay
# buffers at their endpoints.
# The new cells are placed and routed incrementally.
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
puts "before the $::env(ECO_KIND) ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc masters {} {
    lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }
}

global_route -start_incremental
set before [masters]
if {$::env(ECO_KIND) eq "setup"} {
    repair_timing -setup -setup_margin $::env(ECO_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
        -skip_buffer_removal -skip_size_down -skip_last_gasp {*}$::env(ECO_REPAIR_ARGS)
    set resized [llength [lmap old $before new [lrange [masters] 0 [llength $before]-1] { expr {$old eq $new ? [continue] : 1} }]]
    set added [delay_captures $::env(ECO_CLOCK) $::env(ECO_CELL) $::env(ECO_MARGIN)]
} else {
    repair_timing -hold -hold_margin $::env(ECO_MARGIN) -skip_pin_swap -skip_gate_cloning
    set resized [llength [lmap old $before new [lrange [masters] 0 [llength $before]-1] { expr {$old eq $new ? [continue] : 1} }]]
    set added [expr {[llength [masters]] - [llength $before]}]
}
detailed_placement
global_route -end_incremental
if {$added || $resized} {
    detailed_route -output_drc [file rootname $::env(ODB)].eco_drc.rpt -verbose 1
    read_corner_parasitics $::env(RULES) slow $spef.slow.spef slow
    read_corner_parasitics $::env(RULES) fast $spef.fast.spef fast
    puts "after the $::env(ECO_KIND) ECO, $resized cells resized, $added repeaters:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_db $::env(ODB)
}
file delete $spef.slow.spef $spef.fast.spef
