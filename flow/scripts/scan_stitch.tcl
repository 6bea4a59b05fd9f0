# Scan chains stitched by location

source flow/scripts/setup.tcl
load_stage 3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7

# Sort the scan flops of each clock by domain
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend found [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $found
}
set ingest_flops [scan_flops clk_ingest]
set core_flops [scan_flops clk_core]
set total [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {[llength $ingest_flops] + [llength $core_flops] != $total} {
    error "of $total scan flops, [llength $ingest_flops] are on clk_ingest and [llength $core_flops] on clk_core"
}

# Order flops in rows of 2 um, alternating direction, so that each hop is short
proc serpentine {flops ascending} {
    set band [expr {2 * $::dbu}]
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {!$ascending} {
        set order [lreverse $order]
    }
    set result {}
    set east 1
    foreach row $order {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        lappend result {*}[expr {$east ? $sorted : [lreverse $sorted]}]
        set east [expr {!$east}]
    }
    return $result
}

# Route a chain north along the west half of its flops and back south along the east half,
# so that both ends lie near the scan pins on the south edge
proc loop_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]]
}

# Chain 0 holds the ingest flops. The core flops are cut into vertical stripes of equal count.
set chains [list [loop_order $ingest_flops]]
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [loop_order [lrange $by_x $first $last]]
}

# Free the scan outputs from their tie cell
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set ties {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            }
        }
        $bterm disconnect
    }
}

# Stitch: scan_in, then each flop's QN into the next one's SI, then scan_out
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_chains.txt w]
set listing [open $flow_dir/scan_chains.tcl w]
puts $listing "set scan_chains {"
set chain 0
foreach flops $chains {
    set net [port_net "scan_in\[$chain\]"]
    set names {}
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
        lappend names [$inst getName]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm connect $net
    set clock [expr {$chain == 0 ? "clk_ingest" : "clk_core"}]
    puts $report [format "chain %d  %-10s %5d flops  first %s  last %s" $chain $clock [llength $names] \
        [lindex $names 0] [lindex $names end]]
    puts $listing "    $chain {clock $clock flops {$names}}"
    incr chain
}
puts $listing "}"
close $listing
close $report

# Remove tie cells left without a load, in name order. Deleting them in handle order made the
# freed net ids, and so the detailed router's net order, differ from one run to the next.
foreach tie_name [lsort -unique [lmap tie $ties {$tie getName}]] {
    set tie [$block findInst $tie_name]
    set loads 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {!$loads} {
        foreach iterm [$tie getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $tie
    }
}

puts [exec cat $flow_dir/reports/scan_chains.txt]

# Check the balance of the core chains
set lengths [lmap flops [lrange $chains 1 end] {llength $flops}]
set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
puts [format "core chains: %s flops, spread %.1f%%" [join $lengths " "] [expr {100 * $spread}]]
if {$spread > 0.10} {
    error "the core chains differ by more than 10%"
}

save_stage 3_2_scan.odb
