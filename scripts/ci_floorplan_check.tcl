# Floorplan and scan check
#
# Run in openroad from the project's root:
#   openroad -no_init -exit scripts/ci_floorplan_check.tcl
# FLOW_DIR names the flow folder (build/flow) and CHECK_DB the placed database in it.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_4_place.odb"}]
set failures 0
set checks 0

proc expect {condition message} {
    incr ::checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr ::failures
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach file {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
}
foreach memory {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty build/memories/lib/$memory.lib
}

# Outline and starting utilization, on the database before placement
set start [odb::dbDatabase_create]
odb::read_db $start $flow_dir/2_4_scan.odb
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
proc microns {rect} {
    return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $::dbu}}]
}
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set used 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
        set used [expr {$used + [area_of $inst]}]
    }
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
expect {abs($aspect - 1.5) < 0.005} [format "outline %.2f x %.2f um, aspect %.3f (1.5)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
expect {$utilization > 55.0 && $utilization <= 56.0} [format "starting utilization with scan flops %.2f%% (55 to 56%%)" $utilization]

# Hold the outline that was fixed at RTL freeze
expect {abs($die_x1 - $die_x0 - 257.58) < 0.001 && abs($die_y1 - $die_y0 - 171.72) < 0.001 &&
    abs($core_x1 - $core_x0 - 253.26) < 0.001 && abs($core_y1 - $core_y0 - 167.40) < 0.001} \
    [format "die %.2f x %.2f um and core %.2f x %.2f um (frozen at 257.58 x 171.72 and 253.26 x 167.40)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
odb::dbDatabase_destroy $start

# The placed design
read_db $flow_dir/$placed
set block [ord::get_db_block]
puts "checking $flow_dir/$placed"

# Macro orientation and sides
set halo [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set orient [$inst getOrient]
    set wanted MY
    if {[regexp {bank\D*?1} $name]} {
        set wanted R0
    }
    expect {$orient eq $wanted} "macro $name is $orient ($wanted)"
}
expect {[llength $macros] == 22} "[llength $macros] macros (22)"

# Keep-outs: no standard cell within a macro's halo, and soft blockages at the four channel mouths
set inside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
            [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr inside
            break
        }
    }
}
expect {$inside == 0} "$inside cells inside the 2 um macro halos"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
expect {$soft == 4} "$soft soft blockages at the channel mouths (4)"

# Pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match in_* $name]} {
        set side [expr {$x <= $die_x0 + 0.5}]
    } elseif {[string match out_* $name]} {
        set side [expr {$x >= $die_x1 - 0.5}]
    } else {
        set side [expr {$y <= $die_y0 + 0.5}]
    }
    if {!$side} {
        lappend misplaced $name
    }
}
expect {[llength $misplaced] == 0} "pins on their edges: in_* west, out_* east, the rest south ([lrange $misplaced 0 4])"
set centre [expr {($die_x0 + $die_x1) / 2}]
set nearest {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > round(0.5 * $dbu)} continue
    lappend nearest [list [$bterm getName] [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $centre)}]]
}
set nearest [lsort -real -index 1 $nearest]
expect {[lsort [lmap pair [lrange $nearest 0 1] {lindex $pair 0}]] eq {clk_core clk_ingest}} \
    "clocks at the centre of the south edge ([lmap pair [lrange $nearest 0 3] {lindex $pair 0}])"

# Scan chains, traced from each scan_in through SI and QN to its scan_out
set domain {}
proc next_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_flops [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
set lengths {}
set seen 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set broken ""
    while {1} {
        set flops [next_flops $net]
        if {[llength $flops] == 0} break
        if {[llength $flops] > 1} {
            set broken "forks at [[lindex $flops 0] getName]"
            break
        }
        set last [lindex $flops 0]
        incr length
        set clock_net [[$last findITerm CLK] getNet]
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_total} {
            set broken "ends without an output at [$last getName]"
            break
        }
    }
    set ends [expr {$broken eq "" && [reaches_port $net "scan_out\[$chain\]"]}]
    expect {$ends} "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] $broken"
    lappend lengths $length
    incr seen $length
}
expect {$seen == $scan_total} "$seen of $scan_total scan flops are on a chain"
set core_lengths [lrange $lengths 1 end]
set spread [expr {double([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / max(1, [tcl::mathfunc::min {*}$core_lengths])}]
expect {$spread <= 0.10} [format "core chains balanced within 10%% (%s, spread %.1f%%)" $core_lengths [expr {100 * $spread}]]

# Clock domain of each chain, from the stitch record and the timer
if {[file exists $flow_dir/scan_chains.tcl]} {
    source $flow_dir/scan_chains.tcl
    read_sdc flow/constraints/func.sdc
    foreach clock {clk_core clk_ingest} {
        foreach cell [all_registers -clock $clock -cells] {
            dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
        }
    }
    dict for {chain entry} $scan_chains {
        set wanted [expr {$chain == 0 ? "clk_ingest" : "clk_core"}]
        set crossing 0
        foreach name [dict get $entry flops] {
            if {![dict exists $domain $name] || [dict get $domain $name] ne $wanted} {
                incr crossing
            }
        }
        expect {$crossing == 0} "chain $chain stays on $wanted ($crossing flops elsewhere)"
    }
} else {
    expect 0 "the stitch record $flow_dir/scan_chains.tcl exists"
}

# Routing layers in the flow settings, and in the wires where they exist
set settings 0
foreach script [glob flow/scripts/*.tcl] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {line layers} [regexp -all -inline -line {set_routing_layers\s+-signal\s+(\S+)} $text] {
        incr settings
        expect {$layers eq "M2-M7"} "[file tail $script]: signals routed on $layers (M2-M7)"
    }
    foreach {line layer} [regexp -all -inline -line -- {-top_routing_layer\s+(\S+)} $text] {
        expect {$layer eq "M7"} "[file tail $script]: detailed routing up to $layer (M7)"
    }
}
expect {$settings > 0} "the flow sets its signal routing layers"
# Count signal wires on M8 and M9 in the routed DEF, where there is one
set high 0
set def $flow_dir/[file rootname $placed].def
if {[file exists $def]} {
    set handle [open $def]
    set in_nets 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^NETS\s} $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        } elseif {$in_nets && [regexp {(^|\s)(M8|M9)\s} $line]} {
            incr high
        }
    }
    close $handle
}
expect {$high == 0} "$high signal wire segments on M8 or M9 in [file tail $def]"

puts "floorplan check: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
