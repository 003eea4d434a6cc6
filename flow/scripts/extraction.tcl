# Parasitics of a routed stage at one corner, for all scenes or the one named. The kit's extraction
# rules are nominal, so the slow corner takes their capacitance 12% up and the fast one 12% down.
proc read_corner_parasitics {rules role spef {scene ""}} {
    set spread [dict create slow 1.12 typical 1.0 fast 0.88]
    extract_parasitics -ext_model_file $rules
    write_spef $spef.raw
    set channel [open $spef.raw]
    set text [read $channel]
    close $channel
    set text [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $spread $role] PF"]
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    file delete $spef.raw
    if {$scene eq ""} {
        read_spef $spef
    } else {
        read_spef -corner $scene $spef
    }
}
