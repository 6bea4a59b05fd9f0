# Hold repair report
#
# openroad -no_init -exit scripts/hold_report.tcl   (FLOW_DIR, HOLD_PATHS, HOLD_TABLE, HOLD_GAP)

if {![info exists ::env(NUM_CORES)]} {
    set ::env(NUM_CORES) 3
}
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set part [expr {[info exists ::env(HOLD_REPORT_PART)] ? $::env(HOLD_REPORT_PART) : "routed"}]
set started [clock seconds]

proc progress {message} {
    puts [format "\[%4d s\] %s" [expr {[clock seconds] - $::started}] $message]
    flush stdout
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Check every input first, for the gap sessions too
set stages {3_4_place.odb 4_cts.odb 5_1_global_route.odb 5_2_route.odb 6_final.odb 7_eco.odb}
foreach file [concat $stages 7_eco.spef] {
    if {![file exists $flow_dir/$file]} {
        fail "$flow_dir/$file is missing"
    }
}
set gap_dir $flow_dir/reports/hold_gap

# Read the hold cells of a stage database in a database of its own, as {name master}
proc stage_hold_cells {stage} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::flow_dir/$stage
    set found {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            dict set found [$inst getName] [[$inst getMaster] getName]
        }
    }
    odb::dbDatabase_destroy $db
    return $found
}

proc tally {masters} {
    set counts {}
    foreach master $masters {
        dict incr counts $master
    }
    return [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {list $master $count}] ", "]
}

proc percentile {values fraction} {
    if {![llength $values]} {
        return NaN
    }
    set sorted [lsort -real $values]
    set rank [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
    return [lindex $sorted $rank]
}

proc ps {value} {
    return [expr {$value eq "NaN" ? "-" : [format %.1f $value]}]
}

proc median {values} {
    set count [llength $values]
    if {!$count} {
        return NaN
    }
    set sorted [lsort -real $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Classes, in the order the tables list them
set classes {
    "scan shift"
    "register pairs under one clock"
    "register pairs across clocks"
    "SRAM output to register"
    "SRAM input pins"
    "input port to SRAM input pin"
    "input ports"
    "output ports"
    "reset pins (removal)"
    "no hold check in func mode"
    "other"
}

proc is_register_cell {name} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]
}

proc is_memory_cell {name} {
    return [expr {$name in $::memories}]
}

proc pin_cell {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [[[$pin instance] cell] name]
}

proc pin_port_name {pin} {
    return [regsub {^.*/} [get_full_name $pin] {}]
}

proc pin_instance_name {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    return [get_full_name [$pin instance]]
}

# The earliest arrival at a pin, in ps
proc earliest_arrival {pin} {
    set times {}
    foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {[string is double -strict $time] && abs($time) < 1e20} {
            lappend times $time
        }
    }
    return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : 0.0}]
}

# Sort one min path end into a class, as {class start skew hold slack cells cell_delay same_leaf crpr}
proc classify {path_end} {
    # Read the path end before any pin query, which can free it
    set end [$path_end pin]
    set role [$path_end check_role]
    set path [$path_end path]
    set path_pins [$path pins]
    set launch_clock [lindex [split [$path tag]] 3]
    set capture_clock [$path_end target_clk]
    set capture_clock [expr {$capture_clock in {"" NULL} ? "" : [get_name $capture_clock]}]
    set capture [$path_end target_clk_delay]
    set hold [expr {[$path_end margin] * 1e12}]
    set slack [expr {[$path_end slack] * 1e12}]
    set clock_skew [expr {[$path_end clk_skew] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    set edge [$path_end target_clk_edge]
    set edge_time [expr {$edge in {"" NULL} ? 0.0 : [$edge time] * 1e12}]
    set capture_pin ""
    set clock_path [$path_end target_clk_path]
    if {$clock_path ni {"" NULL}} {
        set capture_pin [$clock_path pin]
    }

    # Find the launch point. The pins run from the endpoint back to the clock source.
    set start ""
    set launch_output ""
    set cells {}
    set cell_delay 0.0
    set through_other 0
    for {set index 1} {$index < [llength $path_pins]} {incr index} {
        set pin [lindex $path_pins $index]
        if {[$pin is_top_level_port]} {
            set start $pin
            break
        }
        set cell [pin_cell $pin]
        if {[is_register_cell $cell] || [is_memory_cell $cell]} {
            set launch_output $pin
            set start [lindex $path_pins $index+1]
            break
        }
        set instance [pin_instance_name $pin]
        if {[regexp {^hold\d+$} $instance]} {
            if {[pin_port_name $pin] eq "Y"} {
                lappend cells $instance
                set input [lindex $path_pins $index+1]
                set cell_delay [expr {$cell_delay + [earliest_arrival $pin] - [earliest_arrival $input]}]
            }
        } else {
            set through_other 1
        }
    }

    # Measure skew as capture clock arrival less launch clock arrival
    set launch [expr {$start eq "" ? 0.0 : [earliest_arrival $start]}]
    set skew [expr {$capture * 1e12 - $launch}]

    # Recover the CRPR credit, which the path end does not give. Its clock skew is launch less
    # capture less the credit and the uncertainty, and its required time is the edge plus capture
    # less the credit plus the uncertainty and the library hold time.
    set crpr 0.0
    if {$start ne "" && ![$start is_top_level_port] && $capture_pin ne ""} {
        set crpr [expr {($launch - $clock_skew - $required + $edge_time + $hold) / 2.0}]
    }

    set end_cell [pin_cell $end]
    set start_cell [expr {$start eq "" ? "" : [pin_cell $start]}]
    set same_leaf ""
    if {$role eq "removal"} {
        set class "reset pins (removal)"
    } elseif {[$end is_top_level_port]} {
        set class "output ports"
    } elseif {$start ne "" && [$start is_top_level_port]} {
        set class [expr {[is_memory_cell $end_cell] ? "input port to SRAM input pin" : "input ports"}]
    } elseif {[is_memory_cell $end_cell]} {
        set class "SRAM input pins"
    } elseif {$start ne "" && [is_memory_cell $start_cell] && [is_register_cell $end_cell]} {
        set class "SRAM output to register"
    } elseif {$start ne "" && [is_register_cell $start_cell] && [is_register_cell $end_cell] && $role eq "hold"} {
        if {[pin_port_name $end] eq "SI" && [pin_port_name $launch_output] eq "QN" && !$through_other
            && $capture_pin ne ""} {
            set class "scan shift"
            set launch_net [get_full_name [get_nets -of_objects $start]]
            set capture_net [get_full_name [get_nets -of_objects $capture_pin]]
            set same_leaf [expr {$launch_net eq $capture_net}]
        } elseif {$launch_clock eq $capture_clock} {
            set class "register pairs under one clock"
        } else {
            set class "register pairs across clocks"
        }
    } else {
        set class "other"
    }
    set start_name [expr {$start eq "" ? "-" : [get_full_name $start]}]
    return [list $class $start_name $skew $hold $slack $cells $cell_delay $same_leaf $crpr]
}

# Trace a net forward to register data pins, SRAM inputs and output ports, through any logic
proc is_register_master {master} {
    return [is_register_cell [$master getName]]
}

proc net_endpoints {net} {
    global endpoint_memo
    set key [$net getId]
    if {[info exists endpoint_memo($key)]} {
        return $endpoint_memo($key)
    }
    set endpoint_memo($key) {}
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register_master $master]} {
            if {![$iterm isClocked]} {
                lappend found [list pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend found {*}[net_endpoints [$output getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    set found [lsort -unique $found]
    set endpoint_memo($key) $found
    return $found
}

# Map each endpoint to the hold cells that serve it, for the named cells of the loaded block
proc trace_hold_cells {names} {
    global endpoint_memo
    array unset endpoint_memo
    set block [ord::get_db_block]
    set served {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "hold cell $name is not in the loaded block"
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach endpoint [net_endpoints [$output getNet]] {
            dict lappend served $endpoint $name
        }
    }
    return $served
}

# Key an endpoint by its database name, as the trace does
proc endpoint_key {pin} {
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin]]
    }
    return [list pin [[sta::sta_to_db_inst [$pin instance]] getName]/[pin_port_name $pin]]
}

proc endpoint_object {endpoint} {
    lassign $endpoint kind name
    set object [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {$object eq ""} {
        fail "the timer finds no $kind $name"
    }
    return $object
}

# Print a class table from {endpoint {class start skew hold slack cells cell_delay same_leaf crpr}} and
# {endpoint cells}, and return the endpoint count it holds
proc print_class_table {records served} {
    foreach class $::classes {
        set skews($class) {}
        set effective($class) {}
        set holds($class) {}
        set slacks($class) {}
        set serving($class) {}
        set count($class) 0
    }
    dict for {endpoint record} $records {
        lassign $record class - skew hold slack - - - crpr
        incr count($class)
        if {$class ne "no hold check in func mode"} {
            lappend skews($class) $skew
            lappend effective($class) [expr {$skew - $crpr}]
            lappend holds($class) $hold
            lappend slacks($class) $slack
        }
        if {[dict exists $served $endpoint]} {
            lappend serving($class) {*}[dict get $served $endpoint]
        }
    }
    puts [format "  %-31s %9s %10s %12s %9s %14s %13s %12s" class endpoints "hold cells" "median skew" "p90 skew" \
        "median eff skew" "median hold" "median slack"]
    set total 0
    foreach class $::classes {
        if {!$count($class)} continue
        incr total $count($class)
        puts [format "  %-31s %9d %10d %12s %9s %14s %13s %12s" $class $count($class) \
            [llength [lsort -unique $serving($class)]] [ps [median $skews($class)]] \
            [ps [percentile $skews($class) 0.9]] [ps [median $effective($class)]] [ps [median $holds($class)]] \
            [ps [median $slacks($class)]]]
    }
    puts [format "  %-31s %9d" total $total]
    puts "  (ps; skew is capture clock arrival less launch clock arrival, eff skew is skew less the CRPR credit,"
    puts "  hold is the library hold time; a cell serving several classes is counted in each)"
    return $total
}

proc print_scan_leaves {records} {
    foreach same {1 0} {
        set skews($same) {}
        set effective($same) {}
        set cells($same) 0
    }
    dict for {endpoint record} $records {
        lassign $record class - skew - - hold_cells - same_leaf crpr
        if {$class ne "scan shift"} continue
        lappend skews($same_leaf) $skew
        lappend effective($same_leaf) [expr {$skew - $crpr}]
        incr cells($same_leaf) [llength $hold_cells]
    }
    puts "scan shift hops by clock-tree leaf net:"
    puts [format "  %-22s %6s %12s %9s %16s %13s %22s" hops count "median skew" "p90 skew" "median eff skew" \
        "p90 eff skew" "hold cells on min path"]
    foreach same {1 0} label {"same leaf net" "across leaf nets"} {
        puts [format "  %-22s %6d %12s %9s %16s %13s %22d" $label [llength $skews($same)] [ps [median $skews($same)]] \
            [ps [percentile $skews($same) 0.9]] [ps [median $effective($same)]] \
            [ps [percentile $effective($same) 0.9]] $cells($same)]
    }
}

proc print_example_paths {records count} {
    foreach class $::classes {
        set shown 0
        dict for {endpoint record} $records {
            if {[lindex $record 0] ne $class || $shown >= $count} continue
            puts "example path, $class:"
            report_checks -to [endpoint_object $endpoint] -path_delay min -format full_clock_expanded -digits 1
            incr shown
        }
    }
}

# Read the gap endpoint list, as rows {kind name class signoff_slack late}
proc read_gap_endpoints {} {
    set file $::gap_dir/endpoints.tsv
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    gets $channel
    set rows {}
    while {[gets $channel line] >= 0} {
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}

# Time each endpoint's min path at one corner, in ps, or "" where the block has no such check
proc endpoint_slacks {rows corner} {
    set slacks {}
    foreach row $rows {
        lassign $row kind name
        set object [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
        set slack ""
        if {$object ne ""} {
            set path_end [lindex [find_timing_paths -to $object -path_delay min -group_path_count 1 \
                -endpoint_path_count 1 -corner $corner] 0]
            if {$path_end ne ""} {
                set slack [format %.2f [expr {[$path_end slack] * 1e12}]]
            }
        }
        lappend slacks $slack
    }
    progress "  $corner: [llength [lsearch -all -not -exact $slacks {}]] of [llength $rows] endpoints timed"
    return $slacks
}

proc write_gap_columns {part rows columns} {
    set channel [open $::gap_dir/$part.tsv w]
    puts $channel [join [concat kind name [dict keys $columns]] \t]
    set index 0
    foreach row $rows {
        set line [lrange $row 0 1]
        dict for {column values} $columns {
            lappend line [lindex $values $index]
        }
        puts $channel [join $line \t]
        incr index
    }
    close $channel
    progress "wrote $::gap_dir/$part.tsv"
}

# Read one session's columns back, as {column {slack ...}} in the order of the rows
proc read_gap_columns {part rows} {
    set file $::gap_dir/$part.tsv
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    set header [lrange [split [gets $channel] \t] 2 end]
    set columns {}
    foreach column $header {
        dict set columns $column {}
    }
    set index 0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lrange $fields 0 1] ne [lrange [lindex $rows $index] 0 1]} {
            fail "$file line [expr {$index + 2}] names [lrange $fields 0 1], not [lrange [lindex $rows $index] 0 1]"
        }
        foreach column $header value [lrange $fields 2 end] {
            dict lappend columns $column $value
        }
        incr index
    }
    close $channel
    if {$index != [llength $rows]} {
        fail "$file holds $index endpoints, not [llength $rows]"
    }
    return $columns
}

# Print the distribution of flow slack less sign-off slack by class
proc print_gap_table {title rows flow reference {skip_late 0}} {
    foreach class $::classes {
        set gaps($class) {}
        set near($class) {}
    }
    set skipped 0
    foreach row $rows flow_slack $flow reference_slack $reference {
        if {$flow_slack eq "" || $reference_slack eq ""} continue
        if {$skip_late && [lindex $row 4]} {
            incr skipped
            continue
        }
        set gap [expr {$flow_slack - $reference_slack}]
        lappend gaps([lindex $row 2]) $gap
        if {$flow_slack < 40} {
            lappend near([lindex $row 2]) $gap
        }
    }
    puts $title
    puts [format "  %-31s %9s %7s %7s %7s %7s %7s %7s %10s %14s" class endpoints median p10 p90 p99 min max \
        "flow < 40" "max flow < 40"]
    foreach class $::classes {
        set values $gaps($class)
        if {![llength $values]} continue
        puts [format "  %-31s %9d %7s %7s %7s %7s %7s %7s %10d %14s" $class [llength $values] [ps [median $values]] \
            [ps [percentile $values 0.1]] [ps [percentile $values 0.9]] [ps [percentile $values 0.99]] \
            [ps [percentile $values 0]] [ps [percentile $values 1]] [llength $near($class)] \
            [ps [percentile $near($class) 1]]]
    }
    if {$skip_late} {
        puts "  $skipped endpoints served by a hold cell added after 4_cts.odb are left out"
    }
}

proc run_part {part {corner ""}} {
    set ::env(HOLD_REPORT_PART) $part
    if {$corner ne ""} {
        set ::env(HOLD_GAP_CORNER) $corner
    }
    progress "starting the $part session $corner"
    if {[catch {exec [info nameofexecutable] -no_init -threads $::env(NUM_CORES) -exit [info script] >@ stdout 2>@ stderr}]} {
        fail "the $part session failed"
    }
}

# Compare the flow's hold timing with sign-off's, endpoint by endpoint
proc report_gap {records served} {
    progress "collecting the gap endpoints"
    file mkdir $::gap_dir
    foreach file [glob -nocomplain $::gap_dir/*.tsv] {
        file delete $file
    }

    # Add the endpoints below 50 ps at sign-off that no hold cell serves
    set extra {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 50 -group_path_count 1000000 -endpoint_path_count 1] {
        set key [endpoint_key [$path_end pin]]
        if {![dict exists $records $key]} {
            lappend extra $key
        }
    }
    foreach endpoint $extra {
        set path_end [lindex [find_timing_paths -to [endpoint_object $endpoint] -path_delay min \
            -group_path_count 1 -endpoint_path_count 1] 0]
        dict set records $endpoint [classify $path_end]
    }
    progress "  [llength $extra] endpoints below 50 ps at sign-off carry no hold cell"

    # Mark the endpoints served by a hold cell that the tree-stage database lacks
    set tree_cells $::stage_cells(4_cts.odb)
    set rows {}
    dict for {endpoint record} $records {
        lassign $record class - - - slack
        if {$class eq "no hold check in func mode"} continue
        set late 0
        if {[dict exists $served $endpoint]} {
            foreach cell [dict get $served $endpoint] {
                if {![dict exists $tree_cells $cell]} {
                    set late 1
                    break
                }
            }
        }
        lappend rows [list {*}$endpoint $class [format %.2f $slack] $late]
    }
    set channel [open $::gap_dir/endpoints.tsv w]
    puts $channel [join {kind name class signoff_fast late} \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    progress "wrote [llength $rows] endpoints to $::gap_dir/endpoints.tsv"

    run_part gap_tree
    run_part gap_route
    run_part gap_signoff slow

    set rows [read_gap_endpoints]
    set columns [dict merge [read_gap_columns gap_tree $rows] [read_gap_columns gap_route $rows] \
        [read_gap_columns gap_signoff $rows]]
    set signoff_fast [lmap row $rows {lindex $row 3}]
    set signoff_slow [dict get $columns signoff_slow]
    puts "hold slack gap, flow less sign-off, by endpoint (ps; sign-off is 7_eco.odb with 7_eco.spef, one corner a session, func mode)"
    print_gap_table "tree stage (4_cts.odb, placement parasitics) less sign-off, fast corner:" $rows \
        [dict get $columns tree_fast] $signoff_fast 1
    print_gap_table "tree stage less sign-off, slow corner:" $rows [dict get $columns tree_slow] $signoff_slow 1
    print_gap_table "global route (5_1_global_route.odb, global-route parasitics, ports unadjusted) less sign-off, fast corner:" \
        $rows [dict get $columns route_fast] $signoff_fast
    print_gap_table "global route, ports unadjusted, less sign-off, slow corner:" $rows [dict get $columns route_slow] $signoff_slow
    print_gap_table "global route with the 40 ps early core ports less sign-off, fast corner:" $rows \
        [dict get $columns route_adjusted_fast] $signoff_fast
    puts "  (flow < 40 counts the endpoints whose flow slack is below 40 ps, where the repair margin acts)"
}

# Count hold cells by stage
proc report_stage_cells {} {
    progress "reading the hold cells of each stage database"
    set previous {}
    set added_total 0
    set rows {}
    foreach stage $::stages {
        set current [stage_hold_cells $stage]
        set added {}
        set removed 0
        set resized 0
        dict for {name master} $current {
            if {![dict exists $previous $name]} {
                lappend added $master
            } elseif {[dict get $previous $name] ne $master} {
                incr resized
            }
        }
        dict for {name master} $previous {
            if {![dict exists $current $name]} {
                incr removed
            }
        }
        incr added_total [llength $added]
        set ::stage_cells($stage) $current
        lappend rows [list $stage [llength $added] $removed $resized [dict size $current] [tally $added]]
        set previous $current
        progress "  $stage: [dict size $current] hold cells"
    }
    puts "hold cells by stage (by instance name against the stage before):"
    puts [format "  %-22s %7s %8s %8s %8s  %s" stage added removed resized present "masters added"]
    foreach row $rows {
        puts [format "  %-22s %7d %8d %8d %8d  %s" {*}$row]
    }
    puts [format "  %-22s %7d %8s %8s %8d" total $added_total "" "" [dict size $previous]]

    # Write the final count for the release targets
    file mkdir $::flow_dir/reports
    set count_file [open $::flow_dir/reports/hold_cells.txt w]
    puts $count_file [dict size $previous]
    close $count_file
    progress "wrote [dict size $previous] to $::flow_dir/reports/hold_cells.txt"
}

# Routed hold endpoints, fast corner, func mode
if {$part eq "routed"} {
    report_stage_cells

    set ::env(VIEW_CORNER) fast
    source flow/scripts/setup.tcl
    set ::scan_free 0
    progress "loading 7_eco.odb and 7_eco.spef at the fast corner in func mode"
    read_db $flow_dir/7_eco.odb
    read_spef -corner fast $flow_dir/7_eco.spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
    report_worst_slack -min -digits 1

    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    progress "tracing [llength $names] hold cells forward to their endpoints"
    set served [trace_hold_cells $names]
    progress "  [dict size $served] endpoints"

    progress "finding the min path to each endpoint"
    set records {}
    set done 0
    foreach endpoint [lsort [dict keys $served]] {
        set path_end [lindex [find_timing_paths -to [endpoint_object $endpoint] -path_delay min \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path_end eq ""} {
            dict set records $endpoint [list "no hold check in func mode" - 0 0 0 {} 0 "" 0]
        } else {
            dict set records $endpoint [classify $path_end]
        }
        if {[incr done] % 2000 == 0} {
            progress "  $done of [dict size $served]"
        }
    }

    puts "hold endpoints of the routed block (7_eco.odb with 7_eco.spef, fast corner, func mode):"
    set total [print_class_table $records $served]
    if {$total != [dict size $served]} {
        fail "the class table holds $total endpoints, the trace found [dict size $served]"
    }
    print_scan_leaves $records

    # Assign each cell to the endpoint with the least slack that its min path would have without its
    # hold cells. The cell delays are taken from pin arrivals, so the wire left behind is not counted.
    set worst {}
    dict for {endpoint record} $records {
        lassign $record class - - - slack hold_cells cell_delay
        set bare [expr {$slack - $cell_delay}]
        foreach cell $hold_cells {
            if {![dict exists $worst $cell] || $bare < [lindex [dict get $worst $cell] 1]} {
                dict set worst $cell [list $class $bare]
            }
        }
    }
    puts "hold cells on min paths, by the path's slack without its hold cells:"
    puts [format "  %-31s %8s %8s %10s %8s %10s" class cells "< -10" "-10..0" "0..10" ">= 10"]
    foreach class $classes {
        set bins {0 0 0 0}
        set cells 0
        dict for {cell entry} $worst {
            lassign $entry cell_class bare
            if {$cell_class ne $class} continue
            incr cells
            set bin [expr {$bare < -10 ? 0 : $bare < 0 ? 1 : $bare < 10 ? 2 : 3}]
            lset bins $bin [expr {[lindex $bins $bin] + 1}]
        }
        if {$cells} {
            puts [format "  %-31s %8d %8d %8d %10d %8d" $class $cells {*}$bins]
        }
    }
    puts "  [expr {[llength $names] - [dict size $worst]}] hold cells lie on no endpoint's min path"

    if {[info exists ::env(HOLD_TABLE)]} {
        set table [open $::env(HOLD_TABLE) w]
        puts $table "endpoint\tclass\tstart\tskew\thold\tslack\tcell_delay\tsame_leaf\tcells\tserving"
        dict for {endpoint record} $records {
            lassign $record class start skew hold slack hold_cells cell_delay same_leaf
            puts $table [join [list [lindex $endpoint 1] $class $start [format %.2f $skew] [format %.2f $hold] \
                [format %.2f $slack] [format %.2f $cell_delay] $same_leaf [join $hold_cells ,] \
                [join [dict get $served $endpoint] ,]] \t]
        }
        close $table
        progress "wrote $::env(HOLD_TABLE)"
    }
    if {[info exists ::env(HOLD_PATHS)] && $::env(HOLD_PATHS) > 0} {
        print_example_paths $records $::env(HOLD_PATHS)
    }

    # Rebuild the tree stage in a session of its own, since one session holds one block
    run_part tree

    if {[info exists ::env(HOLD_GAP)] && $::env(HOLD_GAP)} {
        report_gap $records $served
    }
    progress "hold report done"
    exit 0
}

# Tree-stage endpoints before repair, both corners, flow mode
if {$part eq "tree"} {
    unset -nocomplain ::env(VIEW_CORNER)
    progress "finding the hold cells that the tree stage added"
    set placed [stage_hold_cells 3_4_place.odb]
    set names {}
    dict for {name master} [stage_hold_cells 4_cts.odb] {
        if {![dict exists $placed $name]} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        fail "4_cts.odb holds no hold cells that 3_4_place.odb lacks"
    }

    source flow/scripts/setup.tcl
    progress "loading 4_cts.odb"
    read_db $flow_dir/4_cts.odb
    set_flow_rc
    bar_cells
    set served [trace_hold_cells $names]
    progress "  [llength $names] tree-stage hold cells serve [dict size $served] endpoints"

    # Pass the names as separate words and check them first. remove_buffers strips every buffer in
    # the block when its names match nothing, and a single list argument is read as one name.
    progress "removing the [llength $names] tree-stage hold cells"
    set block [ord::get_db_block]
    if {[llength [get_cells -quiet $names]] != [llength $names]} {
        fail "the timer finds [llength [get_cells -quiet $names]] of the [llength $names] tree-stage hold cells"
    }
    set before [llength [$block getInsts]]
    remove_buffers {*}$names
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed != [llength $names]} {
        fail "remove_buffers took out $removed cells, not the [llength $names] tree-stage hold cells"
    }
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            fail "$name is still in the block after remove_buffers"
        }
    }

    # Time as cts.tcl does before its hold repair: placement parasitics, then the constraints
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_worst_slack -min -digits 1

    progress "finding endpoints with hold slack below the 10 ps margin at either corner"
    set worst {}
    foreach corner {slow fast} {
        set found 0
        foreach path_end [find_timing_paths -path_delay min -slack_max 10 -group_path_count 100000 \
                              -endpoint_path_count 1 -corner $corner] {
            set key [endpoint_key [$path_end pin]]
            if {![dict exists $worst $key] || [$path_end slack] < [lindex [dict get $worst $key] 1]} {
                dict set worst $key [list $corner [$path_end slack]]
            }
            incr found
        }
        progress "  $corner: $found endpoints"
    }
    set records {}
    dict for {endpoint entry} $worst {
        set corner [lindex $entry 0]
        set path_end [lindex [find_timing_paths -to [endpoint_object $endpoint] -path_delay min \
            -group_path_count 1 -endpoint_path_count 1 -corner $corner] 0]
        dict set records $endpoint [classify $path_end]
    }

    puts "hold endpoints of the tree stage before repair (4_cts.odb less its hold cells, slack below 10 ps at the slow or fast corner):"
    set total [print_class_table $records $served]
    if {$total != [dict size $worst]} {
        fail "the class table holds $total endpoints, the timer found [dict size $worst]"
    }
    set traced 0
    dict for {endpoint record} $records {
        if {[dict exists $served $endpoint]} {
            incr traced
        }
    }
    puts "  $traced of these endpoints are served by a tree-stage hold cell in 4_cts.odb"
    print_scan_leaves $records
    puts "This state differs from the block that cts.tcl repaired. The setup repair that ran before the hold"
    puts "repair stays in, the legalization after the hold repair has moved cells, and removing a buffer"
    puts "leaves one of its two nets in place. The port budgets count from the register nearest the mean"
    puts "arrival of this state, and the scan paths are timed with scan_en free, as in the flow."
    progress "tree-stage session done"
    exit 0
}

# Flow and sign-off slack of the gap endpoints, one block a session
if {$part eq "gap_tree"} {
    unset -nocomplain ::env(VIEW_CORNER)
    set rows [read_gap_endpoints]
    source flow/scripts/setup.tcl
    progress "loading 4_cts.odb as cts.tcl times it after its repair"
    read_db $flow_dir/4_cts.odb
    set_flow_rc
    bar_cells
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_worst_slack -min -digits 1
    write_gap_columns gap_tree $rows [dict create tree_fast [endpoint_slacks $rows fast] \
        tree_slow [endpoint_slacks $rows slow]]
    exit 0
}

if {$part eq "gap_route"} {
    unset -nocomplain ::env(VIEW_CORNER)
    set rows [read_gap_endpoints]
    source flow/scripts/setup.tcl
    progress "loading 5_1_global_route.odb"
    read_db $flow_dir/5_1_global_route.odb
    set_flow_rc
    bar_cells

    # Route the block again with global_route.tcl's settings. The database keeps the guides of the
    # first routing pass, which miss the pins that the repair added.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    report_worst_slack -min -digits 1
    set columns [dict create route_fast [endpoint_slacks $rows fast] route_slow [endpoint_slacks $rows slow]]

    # Time the core clock's ports 40 ps early, as global_route.tcl does for its hold repair
    set_input_delay -min -40 {*}[at_mean_arrival clk_core] [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
        scan_in[5] scan_in[6] scan_in[7] out_ready}]
    dict set columns route_adjusted_fast [endpoint_slacks $rows fast]
    write_gap_columns gap_route $rows $columns
    exit 0
}

if {$part eq "gap_signoff"} {
    set corner $::env(HOLD_GAP_CORNER)
    set ::env(VIEW_CORNER) $corner
    set rows [read_gap_endpoints]
    source flow/scripts/setup.tcl
    set ::scan_free 0
    progress "loading 7_eco.odb and 7_eco.spef at the $corner corner in func mode"
    read_db $flow_dir/7_eco.odb
    read_spef -corner $corner $flow_dir/7_eco.spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
    report_worst_slack -min -digits 1
    write_gap_columns gap_signoff $rows [dict create signoff_$corner [endpoint_slacks $rows $corner]]
    exit 0
}

fail "HOLD_REPORT_PART is $part, not routed, tree, gap_tree, gap_route or gap_signoff"
