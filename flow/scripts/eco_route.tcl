# Route an ECO's nets with every other net held as it is
#
# Runs in a session of its own, started by eco_patch.tcl. It reads the patched design from DEF
# (ECO_DEF), in which the nets to route (listed in ECO_NETS) have no wire. Every other net with a
# wire becomes a special net whose shapes are special wires, so that the global and detailed
# routers see them only as fixed shapes and can neither rip up nor move them. ECO_KEEPOUTS may
# list keep-outs (LAYER X1 Y1 X2 Y2 in database units). The routed wires of the listed nets are
# written as steps (wire_codec.tcl) to ECO_WIRES, for eco_patch.tcl to put into the database.

source flow/scripts/setup.tcl
source flow/scripts/wire_codec.tcl

set nets_to_route [split [string trim [read [open $::env(ECO_NETS)]]] \n]
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set held 0
set held_boxes 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $nets_to_route} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach box [wire_boxes $wire] {
            switch -- [lindex $box 0] {
                tech_via {
                    lassign $box - name x y
                    odb::dbSBox_create $swire [[ord::get_db_tech] findVia $name] $x $y NONE
                }
                via {
                    lassign $box - name x y
                    odb::dbSBox_create $swire [$block findVia $name] $x $y NONE
                }
                default {
                    lassign $box layer x1 y1 x2 y2
                    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
                }
            }
            incr held_boxes
        }
        odb::dbWire_destroy $wire
        incr held
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        # A net of the base with pins but no wire would be routed here; list it and leave it alone
        lappend unrouted [$net getName]
    }
    $net setSpecial
}
puts "eco_route: $held nets held as special wires ($held_boxes shapes)"
puts "eco_route: [llength $unrouted] held nets with pins have no wire in the base: $unrouted"
foreach name $nets_to_route {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name" }
    if {[$net getWire] ne "NULL"} { error "eco_route: $name still has a wire" }
}
puts "eco_route: [llength $nets_to_route] nets to route"

# Keep-outs that eco_patch.tcl asks for where the router's checker found a marker after an earlier
# route, as extra special wires of the ground net in this session only, which the router must keep
# clear of as it keeps clear of the supply rails
set keepouts 0
if {[info exists ::env(ECO_KEEPOUTS)]} {
    set channel [open $::env(ECO_KEEPOUTS)]
    set keepout_wire ""
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign $line layer x1 y1 x2 y2
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { error "eco_route: no layer $layer in $::env(ECO_KEEPOUTS)" }
        if {$keepout_wire eq ""} {
            set keepout_net [$block findNet VSS]
            if {$keepout_net eq "NULL" || ![$keepout_net isSpecial]} { error "eco_route: no special net VSS" }
            set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
        }
        odb::dbSBox_create $keepout_wire $tech_layer $x1 $y1 $x2 $y2 NONE
        incr keepouts
    }
    close $channel
}
puts "eco_route: $keepouts keep-outs"

# The same layers and global-route adjustment as the block's own routing
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $flow_dir/reports/congestion_eco_route.rpt
detailed_route -output_drc $flow_dir/reports/eco_route_drc.rpt -verbose 1

# Write the routed nets' wires
set channel [open $::env(ECO_WIRES) w]
foreach name $nets_to_route {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} { error "eco_route: $name was not routed" }
    puts $channel [list $name [wire_steps $wire]]
}
close $channel
puts "eco_route: wrote $::env(ECO_WIRES)"
