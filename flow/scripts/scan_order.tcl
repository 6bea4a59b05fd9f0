# Scan chains ordered by clock leaf

namespace eval scan_order {
    # A hop into a flop clocked later than its launch flop costs this many microns per picosecond in
    # the group order. A later capture edge eats hold margin, and the hold repair pays for it in buffers.
    variable late_weight 1.0

    # Count a hop as late in the table when its capture edge trails by more than this, in ps
    variable late_limit 10.0

    # Try moves within this many groups of each other
    variable window 8
}

proc scan_order::flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order::distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc scan_order::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_order::is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# Find the SI pins behind the repair buffers on a QN net
proc scan_order::buffered_scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                if {$current ne $net} {
                    lappend found $iterm
                }
            } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Follow a chain through the netlist from its scan_in port
proc scan_order::stitched_flops {chain} {
    variable block

    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$bterm getNet]
    set names {}
    set seen {}
    while {$net ne "NULL"} {
        set loads {}
        set scan_loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend scan_loads $iterm
            }
        }
        if {[llength $scan_loads] > 1} {
            error "net [$net getName] in chain $chain drives the SI of [llength $scan_loads] flops"
        }
        if {![llength $scan_loads] && [llength $names]} {
            set scan_loads [buffered_scan_loads $net]
        }
        if {[llength $scan_loads] > 1} {
            error "net [$net getName] in chain $chain reaches the SI of [llength $scan_loads] flops through buffers"
        }
        if {[llength $scan_loads] == 1} {
            set inst [[lindex $scan_loads 0] getInst]
            if {[dict exists $seen [$inst getName]]} {
                error "chain $chain runs in a loop through [$inst getName]"
            }
            dict set seen [$inst getName] 1
            lappend names [$inst getName]
            set net [[$inst findITerm QN] getNet]
        } elseif {![llength $names] && [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
            set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        } else {
            break
        }
    }
    if {![llength $names]} {
        error "scan_in\[$chain\] reaches no scan flop through buffers"
    }
    return $names
}

# Follow the scan_in port through its buffers to the net of the first SI
proc scan_order::head_net {chain first} {
    variable block

    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$bterm getNet]
    set wanted [[$first findITerm SI] getNet]
    while {$net ne $wanted} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set next ""
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
            set next [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        if {$next eq "" || $next eq "NULL"} {
            error "scan_in\[$chain\] does not reach the SI of [$first getName] through buffers"
        }
        set net $next
    }
    return $net
}

# Follow the scan_out port back through its buffers to the last QN net, and return the pin where
# the port's own buffers start. Repair may have buffered the QN net, so the port's buffers can hang
# on a buffer that also drives functional loads. That buffer stays with them.
proc scan_order::tail_pin {chain last} {
    variable block

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_out\[$chain\] is missing or unconnected"
    }
    set wanted [[$last findITerm QN] getNet]
    set pin $bterm
    set own 1
    set net [$bterm getNet]
    while {$net ne $wanted} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            error "scan_out\[$chain\] is not driven through buffers by the QN of [$last getName]"
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
            set own 0
        }
        set input [[$driver getInst] findITerm A]
        if {$own} {
            set pin $input
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            error "a buffer ahead of scan_out\[$chain\] has no input"
        }
    }
    return $pin
}

proc scan_order::pin_position {pin} {
    if {[string match *dbBTerm* $pin]} {
        lassign [$pin getFirstPinLocation] - x y
    } else {
        lassign [$pin getAvgXY] - x y
    }
    return [list $x $y]
}

# Sum the hops of an order, the port ends included
proc scan_order::hop_summary {names} {
    variable arrival
    variable centre
    variable chain_clock
    variable dbu
    variable group_centre
    variable late_limit
    variable leaf

    set length [expr {[distance $group_centre(head) $centre([lindex $names 0])] + \
        [distance $centre([lindex $names end]) $group_centre(tail)]}]
    set crossings 0
    set late 0
    set worst -1e9
    set previous ""
    foreach name $names {
        if {$previous ne ""} {
            incr length [distance $centre($previous) $centre($name)]
            if {$leaf($previous) ne $leaf($name)} {
                incr crossings
            }
            set skew [late_skew $arrival($chain_clock,fast,$previous) $arrival($chain_clock,slow,$previous) \
                $arrival($chain_clock,fast,$name) $arrival($chain_clock,slow,$name)]
            if {$skew > $late_limit} {
                incr late
            }
            set worst [expr {max($worst, $skew)}]
        }
        set previous $name
    }
    return [list [expr {$length / double($dbu)}] $crossings $late $worst]
}

# The larger of the fast and slow capture-minus-launch arrivals
proc scan_order::late_skew {launch_fast launch_slow capture_fast capture_slow} {
    return [expr {max($capture_fast - $launch_fast, $capture_slow - $launch_slow)}]
}

# The cost of a walk through groups, ends included
proc scan_order::walk_cost {walk} {
    variable dbu
    variable group_arrival
    variable group_centre
    variable late_weight

    set cost 0.0
    set previous ""
    foreach group $walk {
        if {$previous ne ""} {
            set cost [expr {$cost + [distance $group_centre($previous) $group_centre($group)] / double($dbu)}]
            if {[info exists group_arrival($previous)] && [info exists group_arrival($group)]} {
                set skew [late_skew {*}$group_arrival($previous) {*}$group_arrival($group)]
                set cost [expr {$cost + $late_weight * max(0.0, $skew)}]
            }
        }
        set previous $group
    }
    return $cost
}

# Improve a group order by reversing and moving short stretches within a window
proc scan_order::improve_order {order} {
    variable window

    set walk [concat head $order tail]
    set count [llength $walk]
    for {set pass 0} {$pass < 30} {incr pass} {
        set better 0
        for {set first 1} {$first < $count - 1} {incr first} {
            for {set last $first} {$last < min($count - 1, $first + $window)} {incr last} {
                set span [lrange $walk [expr {$first - 1}] [expr {$last + 1}]]
                set reversed [list [lindex $span 0] {*}[lreverse [lrange $span 1 end-1]] [lindex $span end]]
                if {$last > $first && [walk_cost $reversed] < [walk_cost $span] - 1e-6} {
                    set walk [lreplace $walk $first $last {*}[lreverse [lrange $walk $first $last]]]
                    incr better
                }
            }
            foreach size {1 2 3} {
                set last [expr {$first + $size - 1}]
                if {$last >= $count - 1} break
                set stretch [lrange $walk $first $last]
                set rest [lreplace $walk $first $last]
                set low [expr {max(1, $first - $window)}]
                set high [expr {min([llength $rest] - 1, $first + $window)}]
                set old_cost [walk_cost [lrange $walk [expr {$low - 1}] [expr {min($count - 1, $high + $size)}]]]
                set best ""
                for {set place $low} {$place <= $high} {incr place} {
                    if {$place == $first} continue
                    set trial [linsert $rest $place {*}$stretch]
                    set cost [walk_cost [lrange $trial [expr {$low - 1}] [expr {min($count - 1, $high + $size)}]]]
                    if {$cost < $old_cost - 1e-6 && ($best eq "" || $cost < $best_cost)} {
                        set best $trial
                        set best_cost $cost
                    }
                }
                if {$best ne ""} {
                    set walk $best
                    incr better
                }
            }
        }
        if {!$better} break
    }
    return [lrange $walk 1 end-1]
}

# Order a group's flops from the one nearest the way in to the one nearest the way out
proc scan_order::group_path {names from to} {
    variable centre

    set names [lsort $names]
    if {[llength $names] < 3} {
        return [lsort -command [list compare_nearest $from] $names]
    }
    set entry [lindex [lsort -command [list compare_nearest $from] $names] 0]
    set rest [lsearch -all -inline -not -exact $names $entry]
    set exit [lindex [lsort -command [list compare_nearest $to] $rest] 0]
    set pending [lsearch -all -inline -not -exact $rest $exit]

    # Start from the nearest neighbour walk
    set path [list $entry]
    while {[llength $pending]} {
        set here $centre([lindex $path end])
        set next [lindex [lsort -command [list compare_nearest $here] $pending] 0]
        lappend path $next
        set pending [lsearch -all -inline -not -exact $pending $next]
    }
    lappend path $exit

    # Untangle crossing hops, both ends fixed
    set count [llength $path]
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count - 3} {incr i} {
            for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
                set a $centre([lindex $path $i])
                set b $centre([lindex $path [expr {$i + 1}]])
                set c $centre([lindex $path $j])
                set d $centre([lindex $path [expr {$j + 1}]])
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
                    set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set changed 1
                }
            }
        }
    }
    return $path
}

proc scan_order::compare_nearest {point first second} {
    variable centre

    set difference [expr {[distance $point $centre($first)] - [distance $point $centre($second)]}]
    if {$difference != 0} {
        return [expr {$difference < 0 ? -1 : 1}]
    }
    return [string compare $first $second]
}

proc scan_order::qn_net {inst} {
    variable block

    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Re-stitch every chain of the listing
proc scan_order::run {} {
    variable centre
    variable leaf
    variable arrival
    variable group_centre
    variable group_arrival
    variable chain_clock
    variable dbu
    variable block

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set start_time [clock seconds]

    source $::flow_dir/scan_chains.tcl
    puts "scan order: [dict size $scan_chains] chains in $::flow_dir/scan_chains.tcl"

    # Check the listing against the netlist
    set listed {}
    dict for {chain spec} $scan_chains {
        foreach name [dict get $spec flops] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "chain $chain lists $name, which is not in the design"
            }
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                error "chain $chain lists $name, a [[$inst getMaster] getName] and no scan flop"
            }
            if {[dict exists $listed $name]} {
                error "$name is listed in chain [dict get $listed $name] and in chain $chain"
            }
            if {[[$inst findITerm CLK] getNet] eq "NULL"} {
                error "the clock pin of $name in chain $chain is not connected"
            }
            dict set listed $name $chain
        }
    }
    set unlisted 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
            puts "  not in any chain: [$inst getName]"
            incr unlisted
        }
    }
    if {$unlisted} {
        error "$unlisted scan flops are in no chain of $::flow_dir/scan_chains.tcl"
    }

    # Measure each clock pin's arrival at both corners
    set clocks [lsort -unique [lmap {chain spec} $scan_chains {dict get $spec clock}]]
    foreach clock $clocks {
        lassign [::clock_arrival::measure $clock] - pins
        if {![llength $pins]} {
            error "$clock has no propagated arrivals, so its tree is not built yet"
        }
        dict for {pin corners} $pins {
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            foreach corner {fast slow} {
                if {[dict exists $corners $corner]} {
                    set arrival($clock,$corner,$name) [expr {[dict get $corners $corner] * 1e12}]
                }
            }
        }
    }

    puts [format "  %-5s %-10s %6s %6s %15s %21s %15s %19s" chain clock flops leaves "leaf hops" "hop length (um)" \
        "late hops" "worst late (ps)"]
    puts [format "  %-5s %-10s %6s %6s %7s %7s %10s %10s %7s %7s %9s %9s" "" "" "" "" before after before after \
        before after before after]

    set new_chains {}
    dict for {chain spec} $scan_chains {
        set chain_clock [dict get $spec clock]
        set listed_flops [dict get $spec flops]

        # Take the order from the netlist, which holds the stitch whatever the listing's order
        set names [stitched_flops $chain]
        if {[lsort $names] ne [lsort $listed_flops]} {
            error "chain $chain of the listing ([llength $listed_flops] flops) does not hold the flops stitched from scan_in\[$chain\] ([llength $names] flops)"
        }

        # Gather the flops by the net on their clock pin
        set leaves {}
        set position 0
        array unset group_centre
        array unset group_arrival
        foreach name $names {
            set inst [$block findInst $name]
            set centre($name) [flop_centre $inst]
            set leaf($name) [[[$inst findITerm CLK] getNet] getName]
            foreach corner {fast slow} {
                if {![info exists arrival($chain_clock,$corner,$name)]} {
                    error "$name in chain $chain has no $chain_clock arrival at the $corner corner"
                }
            }
            dict lappend leaves $leaf($name) $name
            set stitched($name) $position
            incr position
        }

        # Find the port ends
        set head [head_net $chain [$block findInst [lindex $names 0]]]
        set tail [tail_pin $chain [$block findInst [lindex $names end]]]
        set group_centre(head) [pin_position [driver_of $head]]
        set group_centre(tail) [pin_position $tail]

        # Place each group at its flops' mean, timed by their mean arrival
        set order {}
        foreach {net members} $leaves {
            set x 0.0
            set y 0.0
            set fast 0.0
            set slow 0.0
            set index 0.0
            foreach name $members {
                lassign $centre($name) flop_x flop_y
                set x [expr {$x + $flop_x}]
                set y [expr {$y + $flop_y}]
                set fast [expr {$fast + $arrival($chain_clock,fast,$name)}]
                set slow [expr {$slow + $arrival($chain_clock,slow,$name)}]
                set index [expr {$index + $stitched($name)}]
            }
            set size [llength $members]
            set group_centre($net) [list [expr {round($x / $size)}] [expr {round($y / $size)}]]
            set group_arrival($net) [list [expr {$fast / $size}] [expr {$slow / $size}]]
            lappend order [list $net [expr {$index / $size}]]
        }

        # Start from the stitched order of the groups, then shorten it
        set order [lmap entry [lsort -real -index 1 [lsort -index 0 $order]] {lindex $entry 0}]
        set order [improve_order $order]

        # Walk each group from the last flop placed towards the next group
        set result {}
        set from $group_centre(head)
        set walk [concat $order tail]
        for {set index 0} {$index < [llength $order]} {incr index} {
            set to $group_centre([lindex $walk [expr {$index + 1}]])
            set path [group_path [dict get $leaves [lindex $order $index]] $from $to]
            lappend result {*}$path
            set from $centre([lindex $path end])
        }
        if {[lsort $result] ne [lsort $names]} {
            error "chain $chain lost or gained flops in the new order"
        }

        lassign [hop_summary $names] length_before crossings_before late_before worst_before
        lassign [hop_summary $result] length_after crossings_after late_after worst_after
        puts [format "  %-5d %-10s %6d %6d %7d %7d %10.1f %10.1f %7d %7d %9.1f %9.1f" $chain $chain_clock \
            [llength $names] [dict size $leaves] $crossings_before $crossings_after $length_before $length_after \
            $late_before $late_after $worst_before $worst_after]
        dict set new_chains $chain [list clock $chain_clock flops $result head $head tail $tail]
    }

    # Rewire every SI to the QN net of its new predecessor
    set released {}
    dict for {chain spec} $new_chains {
        set net [dict get $spec head]
        foreach name [dict get $spec flops] {
            set inst [$block findInst $name]
            set si [$inst findITerm SI]
            if {[$si getNet] ne $net} {
                dict set released [[$si getNet] getName] [$si getNet]
                $si disconnect
                $si connect $net
            }
            set net [qn_net $inst]
        }
        set tail [dict get $spec tail]
        if {[$tail getNet] ne $net} {
            dict set released [[$tail getNet] getName] [$tail getNet]
            $tail disconnect
            $tail connect $net
        }
    }

    # Remove nets left with no load, and the repair buffers that drove only an old hop
    set removed 0
    set buffers 0
    set pending [lsort [dict keys $released]]
    while {[llength $pending]} {
        set name [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
        set driver [driver_of $net]
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        incr removed
        if {$driver ne "" && [is_buffer [$driver getInst]]} {
            set buffer [$driver getInst]
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            incr buffers
            if {$input ne "NULL"} {
                lappend pending [$input getName]
            }
        }
    }
    puts "scan order: rewired [dict size $released] hop nets, removed $removed nets and $buffers buffers left without a load"

    # Check every hop and port end again
    dict for {chain spec} $new_chains {
        set names [dict get $spec flops]
        if {[head_net $chain [$block findInst [lindex $names 0]]] ne [dict get $spec head]} {
            error "scan_in\[$chain\] lost its first flop"
        }
        tail_pin $chain [$block findInst [lindex $names end]]
        if {[stitched_flops $chain] ne $names} {
            error "chain $chain does not follow the new order after the rewiring"
        }
    }

    # Write the listing and the report in the stitch's format
    set report [open $::flow_dir/reports/scan_chains.txt w]
    set listing [open $::flow_dir/scan_chains.tcl w]
    puts $listing "set scan_chains {"
    dict for {chain spec} $new_chains {
        set names [dict get $spec flops]
        set chain_clock [dict get $spec clock]
        puts $report [format "chain %d  %-10s %5d flops  first %s  last %s" $chain $chain_clock [llength $names] \
            [lindex $names 0] [lindex $names end]]
        puts $listing "    $chain {clock $chain_clock flops {$names}}"
    }
    puts $listing "}"
    close $listing
    close $report
    puts "scan order: wrote $::flow_dir/scan_chains.tcl and $::flow_dir/reports/scan_chains.txt in [expr {[clock seconds] - $start_time}] s"
}

scan_order::run
