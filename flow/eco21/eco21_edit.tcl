# Metal-only ECO: spare inputs and cut register inputs moved onto the nets of the level's edit table
read_db $::env(ODB)
set block [ord::get_db_block]
source $::env(EDITS)

proc eco_error {message} {
    error "ECO: $message"
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { eco_error "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_error "$inst_name has no pin $pin" }
    return $iterm
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_tie {net} {
    set driver [net_driver $net]
    expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    expr {$count + [llength [$net getBTerms]]}
}

# Every target net is read before any pin moves, so that an edit may name a pin that a later
# edit cuts.
set moves {}
foreach edit $edits {
    lassign $edit inst_name pin ref_inst ref_pin
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} { eco_error "$inst_name/$pin is open" }
    set target [[find_iterm $ref_inst $ref_pin] getNet]
    if {$target eq "NULL"} { eco_error "$ref_inst/$ref_pin is open" }
    if {[string match *u_spares* $inst_name]} {
        if {![is_tie $old]} { eco_error "spare input $inst_name/$pin is on [$old getName], not on a tie" }
    } elseif {[[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL" || $pin ne "D"} {
        eco_error "$inst_name/$pin is neither a spare input nor a register's D"
    }
    lappend moves [list $iterm $old $target]
}

# moves. Spares and their ties are do-not-touch, which holds their pins too, so the mark is lifted
# for the move and set again after it.
set changed {}
foreach move $moves {
    lassign $move iterm old target
    set inst [$iterm getInst]
    set marks [list [$inst isDoNotTouch] [$old isDoNotTouch] [$target isDoNotTouch]]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $target setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $inst setDoNotTouch [lindex $marks 0]
    $old setDoNotTouch [lindex $marks 1]
    $target setDoNotTouch [lindex $marks 2]
    dict set changed [$old getName] $old
    dict set changed [$target getName] $target
    puts [format "moved %-44s %-40s -> %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$old getName] [$target getName]]
}

# Each changed net loses its wires, to be routed again on the routing layers below the held masks.
set fanout_limit 8
set listing [open $::env(CHANGED_NETS) w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net isSpecial]} { eco_error "$name is a special net" }
    if {[loads $net] > $fanout_limit} { eco_error "$name drives [loads $net] pins, over $fanout_limit" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing $name
    puts [format "changed net %-40s %d loads" $name [loads $net]]
}
close $listing
puts "changed nets: [dict size $changed]"

write_db $::env(OUTPUT)
write_def $::env(DEF)
