# Port timing of one level at one corner, through its Liberty view (SIDE=liberty) or through its
# netlist and extracted wires (SIDE=netlist), for check_views.py to compare

set level $::env(LEVEL)
set side $::env(SIDE)
set work $::env(WORK)
file mkdir $work
foreach lib $::env(LIBS) {
    read_liberty $lib
}

# Ports as the netlist declares them
proc port_declarations {netlist} {
    set channel [open $netlist]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $channel
    if {![llength $declarations]} {
        error "no ports in $netlist"
    }
    return $declarations
}

# The block as one cell of its Liberty, in a wrapper with the same ports. Exceptions that name the
# block's inner pins are left out, since the view was written with them in force.
if {$side eq "liberty"} {
    set declarations [port_declarations $::env(NETLIST)]
    set names [lmap entry $declarations { lindex $entry 2 }]
    set wrapper [open $work/wrapper.v w]
    puts $wrapper "module ${level}_wrapper ([join $names {, }]);"
    foreach entry $declarations {
        lassign $entry direction range name
        puts $wrapper "  $direction [string trim "$range $name"];"
    }
    puts $wrapper "  $level u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $wrapper endmodule
    close $wrapper
    read_verilog $work/wrapper.v
    link_design ${level}_wrapper

    set source [open $::env(SDC)]
    set kept [open $work/wrapper.sdc w]
    foreach line [split [read $source] \n] {
        if {![string match {*get_pins*} $line]} {
            puts $kept $line
        }
    }
    close $source
    close $kept
    read_sdc $work/wrapper.sdc
} elseif {$side eq "netlist"} {
    read_verilog $::env(NETLIST)
    link_design $level
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
} else {
    error "SIDE must be liberty or netlist, not $side"
}
set_propagated_clock [all_clocks]

# Endpoints of one report in -format end: {endpoint kind slack group} each
proc endpoints {text} {
    set found {}
    set group ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^(max_delay/setup|min_delay/hold|recovery|removal)\M.* group (.*)$} $line -> check group]} {
            continue
        }
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Required|Endpoint)\M} $line]
            || [regexp {^\[(WARNING|INFO) } $line] || $line eq "No paths found."} {
            continue
        }
        if {![regexp {^(\S+) \(([^)]*)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin kind required actual slack]} {
            error "unparsed report line: $line"
        }
        lappend found [list $pin $kind $slack $group]
    }
    return $found
}

# A path to an output under set_max_delay -ignore_clock_latency (group "path delay"), from a clock
# asynchronous to the output's, is left out of the output's slack on both sides: the Liberty's
# clock-to-output arc carries the block's clock latency, which the timer cannot take out there.
# Its arrival is still compared as clock to output.
set excepted_outputs {}

proc worst_slack {side args} {
    global excepted_outputs
    set path_delay [dict get {setup max hold min} $side]
    set text [with_output_to_variable report [list report_checks {*}$args -path_delay $path_delay -format end -digits 4]]
    set worst ""
    foreach entry [endpoints $report] {
        lassign $entry pin kind slack group
        if {$kind eq "output" && [lindex $args 0] eq "-from"} continue
        if {$kind eq "output" && $group eq "path delay"} {
            if {$pin ni $excepted_outputs} { lappend excepted_outputs $pin }
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Edge time of a clock's rise or fall
proc edge_time {clock mark} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set index [expr {$mark eq "^" ? 0 : 1}]
    return [sta::time_sta_ui [lindex $waveform $index]]
}

set figures [dict create]
proc keep {name value better} {
    global figures
    if {$value eq ""} return
    if {![dict exists $figures $name] || ($better eq "min" && $value < [dict get $figures $name])
        || ($better eq "max" && $value > [dict get $figures $name])} {
        dict set figures $name $value
    }
}

set detail [open $work/$side.ports.txt w]
set timed_inputs 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set setup [worst_slack setup -from $port]
    set hold [worst_slack hold -from $port]
    puts $detail "$name in2reg setup $setup hold $hold"
    if {$setup ne "" || $hold ne ""} { incr timed_inputs }
    keep in2reg_setup $setup min
    keep in2reg_hold $hold min
}

set timed_outputs 0
foreach port [all_outputs] {
    set name [get_full_name $port]
    set setup [worst_slack setup -to $port]
    set hold [worst_slack hold -to $port]
    set text [with_output_to_variable report [list report_arrival -digits 4 $port]]
    set latest ""
    set earliest ""
    foreach {all clock mark rise_early rise_late fall_early fall_late} [regexp -all -inline \
        {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $report] {
        set edge [edge_time $clock $mark]
        foreach early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
            if {[string is double -strict $late]} {
                set value [expr {$late - $edge}]
                if {$latest eq "" || $value > $latest} { set latest $value }
            }
            if {[string is double -strict $early]} {
                set value [expr {$early - $edge}]
                if {$earliest eq "" || $value < $earliest} { set earliest $value }
            }
        }
    }
    puts $detail "$name reg2out setup $setup hold $hold clock_to_output $earliest $latest"
    if {$setup ne "" || $hold ne ""} { incr timed_outputs }
    keep reg2out_setup $setup min
    keep reg2out_hold $hold min
    keep clock_to_output_max $latest max
    keep clock_to_output_min $earliest min
}
close $detail

set output [open $::env(OUTPUT) w]
puts $output "timed_inputs $timed_inputs"
puts $output "timed_outputs $timed_outputs"
puts $output "excepted_outputs [llength $excepted_outputs]"
foreach name {in2reg_setup in2reg_hold reg2out_setup reg2out_hold clock_to_output_max clock_to_output_min} {
    if {![dict exists $figures $name]} {
        close $output
        file delete $::env(OUTPUT)
        error "$level $side: no $name figure"
    }
    puts $output [format "%s %.4f" $name [dict get $figures $name]]
}
close $output
puts "$level $side: $timed_inputs inputs and $timed_outputs outputs timed, slack of [llength $excepted_outputs]\
    left out under set_max_delay -ignore_clock_latency: [join [lsort $excepted_outputs] {, }]"
