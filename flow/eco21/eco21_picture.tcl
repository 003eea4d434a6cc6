# Picture of an ECO'd level, and the outlines of the spare cells that the ECO uses, as ImageMagick draw
# commands in the picture's pixels for the make rule to paint
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDefUnits]
set die_width [expr {double([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $units}]
set width $::env(WIDTH)
set scale [expr {$width / $die_width}]
save_image -area [list 0 0 $die_width $die_height] -width $width $::env(IMAGE)

proc pixel_box {box grow} {
    global units scale die_height
    list [expr {int(floor([lindex $box 0] / double($units) * $scale)) - $grow}] \
        [expr {int(floor(($die_height - [lindex $box 3] / double($units)) * $scale)) - $grow}] \
        [expr {int(ceil([lindex $box 2] / double($units) * $scale)) + $grow}] \
        [expr {int(ceil(($die_height - [lindex $box 1] / double($units)) * $scale)) + $grow}]
}

set listing [open $::env(CHANGED_NETS)]
set names [split [string trim [read $listing]] "\n"]
close $listing

# A spare is in use when an input leaves its tie or its output drives a pin.
proc in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1} { return 1 }
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { return 1 }
    }
    return 0
}

# spare cells on the changed nets
set spares {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *u_spares* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]
                && [in_use $inst]} {
            dict set spares [$inst getName] $inst
        }
    }
}

# spare cells in use
set cells [open $::env(SPARE_DRAW) w]
dict for {name inst} $spares {
    set box [$inst getBBox]
    lassign [pixel_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 2] x0 y0 x1 y1
    puts $cells "rectangle $x0,$y0 $x1,$y1"
}
close $cells
if {[dict size $spares] == 0} { error "no spare cell in use" }
puts "marked [dict size $spares] spare cells in use on [llength $names] changed nets"
