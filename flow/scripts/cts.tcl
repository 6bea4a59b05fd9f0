# Clock trees and post-tree repair

source flow/scripts/setup.tcl
load_stage 3_4_place.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Move the two reset synchronizers on clk_ingest beside the FIFO's write side, which holds every
# other ingest flop. Placed by its pin on the south edge, one gave the small ingest tree a 110 um
# branch and 150 ps of clock slew.
set write_x 0.0
set write_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_ingest.u_write.* [$inst getName]] || ![$inst isCore]} continue
    if {[[$inst getMaster] getName] ni [lmap cell [get_lib_cells {*/SDFH* */DFF*}] {get_name $cell}]} continue
    lassign [$inst getLocation] x y
    set write_x [expr {$write_x + $x}]
    set write_y [expr {$write_y + $y}]
    incr count
}
foreach name {u_ingest_reset.u_first_stage u_ingest_reset.u_second_stage u_core_reset_ingest.u_first_stage
              u_core_reset_ingest.u_second_stage} {
    [$block findInst $name] setLocation [expr {round($write_x / $count)}] [expr {round($write_y / $count)}]
}
puts [format "moved the ingest-clock reset synchronizers to (%.1f, %.1f) um, the centre of %d write-side flops" \
    [expr {$write_x / $count / [$block getDbUnitsPerMicron]}] [expr {$write_y / $count / [$block getDbUnitsPerMicron]}] $count]
detailed_placement

# Take the SRAM clock pins off before the tree is built. The tree builder would give the SRAMs a
# macro tree of their own, clocked well ahead of the flops, and their 50 ps hold would then cost
# buffers at every input.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend memory_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "took [llength $memory_clocks] SRAM clock pins off their clock nets"

# Build one tree for each clock, balanced to its flops
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Move registers left far out on branch nets to the nearest buffer of their branch
hang_far_sinks_on_leaves 40
estimate_parasitics -placement

# Move each ingest tree buffer that clocks flops to the centre of its flops. The tree builder left
# them on the trunk, 40 um from the west edge where their flops lie.
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {![string match *clk_ingest* [$net getName]]} continue
    set sink_x 0.0
    set sink_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isClocked]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sink_x [expr {$sink_x + $x}]
        set sink_y [expr {$sink_y + $y}]
        incr sinks
    }
    if {$sinks == 0} continue
    $inst setLocation [expr {round($sink_x / $sinks)}] [expr {round($sink_y / $sinks)}]
    puts "moved [$inst getName] to the centre of its $sinks flops"
}
detailed_placement
estimate_parasitics -placement

# Size up the tree buffers whose sinks see more than 45 ps of slew at the slow corner, because
# sign-off holds every clock pin to 60 ps at the typical corner
set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach round {1 2 3} {
    set sized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $stronger $master]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > 45.0} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
            incr sized
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "round $round: sized up $sized clock buffers"
    if {$sized == 0} break
}

# Find the nets of each tree that carry the free clock, ahead of any clock gate
proc free_tree_nets {port} {
    set found {}
    set pending [list [[$::block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]] && ![string match CKINV* [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# The arrival at a pin at the fast corner, in seconds
proc fast_arrival {pin clock} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock fast]} {
        error "no $clock arrival at [get_full_name $pin]: $times"
    }
    return [dict get $times $clock fast]
}

# Hang each SRAM clock pin on the free tree through a buffer of its own beside the pin, so that its
# 25 fF leave the tree's arrivals alone. The buffer's input goes to the tree net whose arrival lies
# nearest to the SRAM's target, 40 ps ahead of the flops' mean at the fast corner.
set lead 40e-12
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc tree_net_for {clock wanted px py} {
    set best ""
    foreach candidate $::candidates($clock) {
        lassign $candidate net arrival x y
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]
        set cost [expr {abs($arrival - $wanted) * 1e12 + 0.3 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best [list $net $arrival]
            set best_cost $cost
        }
    }
    return $best
}

proc sram_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Measure the flops' mean and each free tree net's arrival
foreach clock {clk_core clk_ingest} {
    lassign [::clock_arrival::measure $clock] - - means
    set target($clock) [expr {[dict get $means fast] - $lead}]
    set candidates($clock) {}
    foreach net [free_tree_nets $clock] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                lassign [$iterm getAvgXY] - x y
                lappend candidates($clock) [list $net [fast_arrival $pin $clock] $x $y]
            }
        }
    }
    puts [format "%s: flops' mean %.1f ps at the fast corner, SRAM target %.1f ps, %d free tree nets" \
        $clock [expr {[dict get $means fast] * 1e12}] [expr {$target($clock) * 1e12}] [llength $candidates($clock)]]
}

set hung {}
set index 0
foreach entry $memory_clocks {
    lassign $entry iterm net
    set clock [expr {[string match *ingest* [$net getName]] ? "clk_ingest" : "clk_core"}]

    # Place the buffer just outside the macro's halo, on the side of its pins
    set macro [$iterm getInst]
    lassign [$iterm getAvgXY] - px py
    set box [$macro getBBox]
    set outward [expr {$px > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer [odb::dbInst_create $block $buffer_master memory_clock_buffer_$index]
    set local [odb::dbNet_create $block memory_clock_$index]
    $local setSigType CLOCK
    $buffer setLocation [expr {$px + $outward * round(2.5 * $dbu)}] [expr {$py - $py % round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $local
    $iterm connect $local

    # Guess 15 ps for the buffer and its wire; the loop below corrects it
    lassign [tree_net_for $clock [expr {$target($clock) - 15e-12}] $px $py] tree_net arrival
    [$buffer findITerm A] connect $tree_net
    lappend hung [list $iterm $clock $buffer $tree_net $arrival]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Move each buffer's input to another tree net where the measured delay misses the target
foreach round {1 2} {
    set moved 0
    set next {}
    foreach entry $hung {
        lassign $entry iterm clock buffer tree_net arrival
        set delay [expr {[fast_arrival [sram_pin $iterm] $clock] - $arrival}]
        if {abs($arrival + $delay - $target($clock)) > 5e-12} {
            lassign [$iterm getAvgXY] - px py
            lassign [tree_net_for $clock [expr {$target($clock) - $delay}] $px $py] better arrival
            if {$better ne $tree_net} {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $better
                set tree_net $better
                incr moved
            }
        }
        lappend next [list $iterm $clock $buffer $tree_net $arrival]
    }
    set hung $next
    estimate_parasitics -placement
    puts "round $round: moved $moved SRAM clock buffers"
}

# Report each SRAM clock pin against its target
set worst 0.0
foreach entry $hung {
    lassign $entry iterm clock
    set pin [sram_pin $iterm]
    set ahead [expr {($target($clock) + $lead - [fast_arrival $pin $clock]) * 1e12}]
    set worst [expr {max($worst, abs($ahead - $lead * 1e12))}]
    puts [format "  %-50s %-10s %5.1f ps ahead of the flops' mean" [get_full_name $pin] $clock $ahead]
}
puts [format "SRAM clock pins lie within %.1f ps of their 40 ps lead" $worst]

# Order each scan chain along the tree's leaves, so that a shift hop sees the skew of one leaf
# net rather than that between two branches
source flow/scripts/scan_order.tcl

# Time the built tree: the SDC is read again, now with reference pins for the port budgets
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at both, with a margin for the routed parasitics
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
    report_checks -path_delay min -group_path_count 1 -format end -corner $corner
}

save_stage 4_cts.odb
