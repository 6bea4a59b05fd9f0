# Wire length of a routed database, in total and for listed nets
#
# openroad -no_init -exit scripts/wire_totals.tcl, with TOTALS_DB (a routed .odb) and optional
# TOTALS_NETS (a file with one net name a line). Prints the total length of the signal wires and
# their via count, and each listed net's; a listed net with no wire is an error. Lengths are the
# sums of the wires' centre lines between their points (wire_steps), without end extensions.

source flow/scripts/wire_codec.tcl

proc wire_measure {wire} {
    set length 0
    set vias 0
    set points {}
    set last {}
    foreach step [wire_steps $wire] {
        switch -- [lindex $step 0] {
            path { set last {} }
            junction - short - vwire { set last [dict get $points [lindex $step 1]] }
            point - point_ext {
                lassign $step - id x y
                if {[llength $last]} {
                    incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                }
                set last [list $x $y]
                dict set points $id $last
            }
            tech_via - via {
                incr vias
                dict set points [lindex $step 1] $last
            }
        }
    }
    return [list $length $vias]
}
read_db $::env(TOTALS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0
set total_vias 0
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    lassign [wire_measure [$net getWire]] length vias
    incr total $length
    incr total_vias $vias
    incr nets
}
puts [format "wire_totals: %s: %d routed nets, %.1f um, %d vias" [file tail $::env(TOTALS_DB)] $nets \
          [expr {double($total) / $dbu}] $total_vias]
if {[info exists ::env(TOTALS_NETS)]} {
    set channel [open $::env(TOTALS_NETS)]
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "wire_totals: no wire for $name"
        }
        lassign [wire_measure [$net getWire]] length vias
        puts [format "wire_totals: %-12s %8.2f um %4d vias" $name [expr {double($length) / $dbu}] $vias]
    }
    close $channel
}
