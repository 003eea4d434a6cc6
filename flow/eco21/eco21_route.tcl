# Routing of the ECO's changed nets alone, in a session of its own read from the edited DEF.
# Every other routed net becomes special with its shapes as special wires, so that the router
# takes them as fixed and moves neither neighbours nor clock trunks, and the changed nets stay
# below the held layers.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set changed {}
set listing [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $listing]] "\n"] {
    dict set changed $name 1
}
close $listing

# held nets
set held 0
set held_nets {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "ECO: [$net getName] has a generated via, which the held copy cannot take"
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "held nets: $held, $shapes shapes"

# changed nets, on the layers below the held masks
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    if {[$net getWire] ne "NULL"} { error "ECO: $name still has wires" }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco21_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "routing violations: $violations"
if {$violations != 0} { error "ECO: $violations violations after detailed routing" }

foreach name [dict keys $changed] {
    set net [[ord::get_db_block] findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { error "ECO: $name has no wires after routing" }
}
# Only the changed nets' wires are taken from here. The held copies go before the DEF is written,
# since DEF cannot state a special wire of a patch's odd size.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(OUTPUT)
