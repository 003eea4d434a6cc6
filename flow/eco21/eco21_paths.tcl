# Worst setup and hold slack through each of the ECO's changed nets, at one corner in one mode, on the
# extracted layout, before or after the ECO
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(CORNER_ROLE) $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join $::env(PROJECT_DIR) flow scripts extraction.tcl]
read_corner_parasitics $::env(RULES) $::env(CORNER) $::env(SPEF)
set_propagated_clock [all_clocks]

set listing [open $::env(CHANGED_NETS)]
set names [split [string trim [read $listing]] "\n"]
close $listing

proc worst {net delay} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { return "-" }
    format %.3f [get_property [lindex $paths 0] slack]
}

set output [open $::env(OUTPUT) w]
foreach name $names {
    set net [get_nets -quiet [string map {"\\" ""} $name]]
    if {[llength $net] == 0} {
        puts $output [format "%-40s %8s %8s" $name absent absent]
        continue
    }
    puts $output [format "%-40s %8s %8s" [string map {"\\" ""} $name] [worst $net max] [worst $net min]]
}
close $output
