# Bump feed points for the IR analysis
#
# Prints the [power] sources of signoff/themisto_ldp.toml from the M9 straps of a database:
#   openroad -no_init -exit flow/scripts/bump_sources.tcl   (FLOW_DIR, BUMP_DB = 2_3_pdn.odb)

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(BUMP_DB)] ? $::env(BUMP_DB) : "2_3_pdn.odb"}]
read_db $flow_dir/$database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The bump array: 50 um pitch for each rail, 16 um pads, a VDD and VSS pair over the centre of the
# z-buffer array
set pitch 50.0
set pad 16.0
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [string match *u_depth* [$inst getName]]} {
        lappend banks [$inst getBBox]
    }
}
set x0 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
set y0 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
set y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
set centre_x [expr {($x0 + $x1) / 2.0 / $dbu}]
set centre_y [expr {($y0 + $y1) / 2.0 / $dbu}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Collect each net's M9 straps as x ranges
proc straps {name} {
    set found {}
    foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend found [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}] \
                [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
        }
    }
    return $found
}

puts "\[power\]"
foreach {net offset} [list VDD -0.25 VSS 0.25] {
    set points {}
    set first_x [expr {$centre_x + $offset * $pitch - $pitch * floor(($centre_x + $offset * $pitch) / $pitch)}]
    set first_y [expr {$centre_y - $pitch * floor($centre_y / $pitch)}]
    set strap_list [straps $net]

    # Take the pads that overlap the die's edge as well, since the array continues beyond the block
    for {set x [expr {$first_x - $pitch}]} {$x - $pad / 2 < $die_x1} {set x [expr {$x + $pitch}]} {
        for {set y [expr {$first_y - $pitch}]} {$y - $pad / 2 < $die_y1} {set y [expr {$y + $pitch}]} {
            foreach strap $strap_list {
                lassign $strap sx0 sx1 sy0 sy1
                set middle [expr {($sx0 + $sx1) / 2}]
                set half [expr {($sx1 - $sx0) / 2}]
                set feed [expr {min(max($y, $sy0 + $half), $sy1 - $half)}]
                if {abs($middle - $x) <= $pad / 2 && abs($feed - $y) <= $pad / 2 - $half} {
                    lappend points [format {["M9", %.3f, %.3f]} $middle $feed]
                }
            }
        }
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
