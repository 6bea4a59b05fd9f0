# Gate-level ECO on the routed database

source flow/scripts/setup.tcl
source flow/scripts/wire_codec.tcl
set base $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
file mkdir $flow_dir/reports

read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco_patch: base $base, patch $patch_file"

# Read the patch. Any name that matches nothing stops the stage before the database changes.
proc patch_error {line_number text message} {
    error "eco_patch: line $line_number: $message ($text)"
}

proc find_pin {line_number text spec} {
    set slash [string last / $spec]
    if {$slash < 1} {
        patch_error $line_number $text "$spec is not INSTANCE/PIN"
    }
    set inst [$::block findInst [string range $spec 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        patch_error $line_number $text "no instance [string range $spec 0 [expr {$slash - 1}]]"
    }
    set iterm [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        patch_error $line_number $text "no pin $spec"
    }
    return $iterm
}

# Check a cell's present master where the patch states it
proc check_master {line_number text inst master} {
    set present [[$inst getMaster] getName]
    if {$master ne "" && $present ne $master} {
        patch_error $line_number $text "[$inst getName] has master $present"
    }
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

set commands {}
set new_nets {}
set new_insts {}
set line_number 0
set channel [open $patch_file]
while {[gets $channel text] >= 0} {
    incr line_number
    set words [regexp -inline -all {\S+} [regsub {#.*} $text {}]]
    if {![llength $words]} continue
    set verb [lindex $words 0]
    switch -- $verb {
        net {
            if {[llength $words] != 2} { patch_error $line_number $text "net takes one name" }
            if {[$block findNet [lindex $words 1]] ne "NULL"} { patch_error $line_number $text "net exists" }
            dict set new_nets [lindex $words 1] 1
        }
        add {
            if {[llength $words] != 3} { patch_error $line_number $text "add takes an instance and a master" }
            if {[$block findInst [lindex $words 1]] ne "NULL"} { patch_error $line_number $text "instance exists" }
            if {[[ord::get_db] findMaster [lindex $words 2]] eq "NULL"} { patch_error $line_number $text "no master" }
            dict set new_insts [lindex $words 1] [lindex $words 2]
        }
        remove {
            if {[llength $words] ni {2 4} || ([llength $words] == 4 && [lindex $words 2] ne "was")} {
                patch_error $line_number $text "remove takes one instance and may state its master after 'was'"
            }
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} { patch_error $line_number $text "no instance" }
            check_master $line_number $text $inst [lindex $words 3]
        }
        resize {
            if {[llength $words] ni {3 5} || ([llength $words] == 5 && [lindex $words 3] ne "was")} {
                patch_error $line_number $text "resize takes an instance and a master, and may state the present master after 'was'"
            }
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} { patch_error $line_number $text "no instance" }
            if {[[ord::get_db] findMaster [lindex $words 2]] eq "NULL"} { patch_error $line_number $text "no master" }
            check_master $line_number $text $inst [lindex $words 4]
        }
        connect - disconnect {
            set spec [lindex $words 1]
            set instance [string range $spec 0 [expr {[string last / $spec] - 1}]]
            if {![dict exists $new_insts $instance]} {
                set iterm [find_pin $line_number $text $spec]
                # Check the pin's present net where the patch states it
                set was [lsearch -exact $words was]
                if {$was >= 0 && [net_name [$iterm getNet]] ne [lindex $words [expr {$was + 1}]]} {
                    patch_error $line_number $text "$spec is on [net_name [$iterm getNet]]"
                }
            }
            if {$verb eq "connect"} {
                set net [lindex $words 2]
                if {$net eq "" || $net eq "was"} { patch_error $line_number $text "connect takes a net" }
                if {![dict exists $new_nets $net] && [$block findNet $net] eq "NULL"} {
                    patch_error $line_number $text "no net $net"
                }
            }
        }
        default {
            patch_error $line_number $text "unknown command $verb"
        }
    }
    lappend commands [list $line_number $text $words]
}
close $channel
puts "eco_patch: [llength $commands] commands read"

# Keep the fill aside, so that the router sees the rows as it saw them when the block was routed
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco_patch: [llength $fill] fill cells set aside"

# Record the base, for the figures at the end
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Apply the patch
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] 1
    }
}
foreach command $commands {
    lassign $command line_number text words
    set verb [lindex $words 0]
    switch -- $verb {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        add {
            odb::dbInst_create $block [[ord::get_db] findMaster [lindex $words 2]] [lindex $words 1]
        }
        remove {
            set inst [$block findInst [lindex $words 1]]
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
            odb::dbInst_destroy $inst
        }
        resize {
            set inst [$block findInst [lindex $words 1]]
            if {![$inst swapMaster [[ord::get_db] findMaster [lindex $words 2]]]} {
                patch_error $line_number $text "masters differ in their pins"
            }
            # Stop where the larger cell runs into a neighbour, since no base cell may move
            set box [$inst getBBox]
            foreach other [$block getInsts] {
                if {$other eq $inst} continue
                set other_box [$other getBBox]
                if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
                    [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
                    patch_error $line_number $text "the new master overlaps [$other getName]"
                }
            }
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
        connect - disconnect {
            set iterm [find_pin $line_number $text [lindex $words 1]]
            touch [$iterm getNet]
            $iterm disconnect
            if {$verb eq "connect"} {
                set net [$block findNet [lindex $words 2]]
                $iterm connect $net
                touch $net
            }
        }
    }
    puts "eco_patch: $text"
}

# Delete nets that the patch left with no pin
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        puts "eco_patch: net $name has no pin left, deleted"
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# Place new cells at the middle of the pins they join, and legalize only them
set moving {}
dict for {name master} $new_insts {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner ne $inst && [$owner isPlaced]} {
                lappend xs [lindex [$owner getLocation] 0]
                lappend ys [lindex [$owner getLocation] 1]
            }
        }
    }
    if {![llength $xs]} {
        error "eco_patch: $name joins no placed cell"
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    lappend moving $inst
}
if {[llength $moving]} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $moving {
        puts "eco_patch: placed [$inst getName] at [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]"
    }
}
global_connect

# With ECO_ROUTE=0, save the patched and placed database unrouted, to check a patch's logic first
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == 0} {
    write_db $flow_dir/8_eco.odb
    puts "saved $flow_dir/8_eco.odb unrouted"
    exit
}

# Route again only the nets that the patch touched. A detailed route of the whole database, even
# with only these nets' wires taken away, repairs markers all over the die: read back from the
# database, release 1.1's clean route showed 447 of them (mostly clock nets against the supply
# rails), and the router ripped up untouched nets to mend them until a pin was left with no
# access point (DRT-1231). So the nets are routed in a session of their own (eco_route.tcl), from
# DEF, with every other net held as special wires, and only their new wires come back here.
#
# The router does not check corner spacing against special wires, so the router's checker then
# runs on the patched database, where every net is an ordinary net again, over the patch's nets
# and 2 um around them (eco_check.tcl).
# Each marker that names a patch net becomes a keep-out for the next route: a ground wire, in the
# route's session only, on the marker's layer and 40 nm larger than the marker on every side,
# which the router must keep its wires and vias clear of. A keep-out cannot move a pin's own
# access, so when a marker comes back between the same two nets, the other net is routed again
# with the patch's nets, its keep-outs dropped, and the router then checks the pair itself. At
# most four routes run; a marker on a routed net after the fourth stops the stage.
proc patch_net_window {names} {
    set window {}
    foreach name $names {
        foreach box [wire_boxes [[$::block findNet $name] getWire]] {
            if {[lindex $box 0] in {tech_via via}} {
                lassign $box - - x y
                set edges [list $x $y $x $y]
            } else {
                set edges [lrange $box 1 4]
            }
            if {![llength $window]} {
                set window $edges
            } else {
                set window [list [expr {min([lindex $window 0], [lindex $edges 0])}] \
                                 [expr {min([lindex $window 1], [lindex $edges 1])}] \
                                 [expr {max([lindex $window 2], [lindex $edges 2])}] \
                                 [expr {max([lindex $window 3], [lindex $edges 3])}]]
            }
        }
    }
    set margin [expr {2 * $::dbu}]
    return [list [expr {[lindex $window 0] - $margin}] [expr {[lindex $window 1] - $margin}] \
                 [expr {[lindex $window 2] + $margin}] [expr {[lindex $window 3] + $margin}]]
}

proc patch_markers {names report} {
    set check_db [file rootname $report].odb
    write_db $check_db
    file delete $report
    exec env CHECK_DB=$check_db CHECK_BOX=[patch_net_window $names] CHECK_REPORT=$report \
        NUM_CORES=$::num_cores FLOW_DIR=$::flow_dir \
        openroad -no_init -no_splash -exit flow/scripts/eco_check.tcl >@ stdout 2>@ stderr
    file delete $check_db
    set text [read [set channel [open $report]]]
    close $channel
    set markers {}
    set entries [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
    if {[llength $entries] / 8 != [regexp -all {violation type:} $text]} {
        error "eco_patch: cannot read every marker of the checker's report $report"
    }
    foreach {- type sources x1 y1 x2 y2 layer} $entries {
        set nets [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
        set ours [lmap net $nets {expr {$net in $names ? $net : [continue]}}]
        if {![llength $ours]} continue
        lappend markers [list $type $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}] $nets]
    }
    return $markers
}

set names [lsort [dict keys $touched]]
puts "eco_patch: [llength $names] nets to route again: $names"
set keepouts {}
set pairs {}
for {set round 1} {1} {incr round} {
    set channel [open $flow_dir/eco_route_nets.txt w]
    puts $channel [join $names \n]
    close $channel
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    write_def $flow_dir/eco_route_in.def
    set channel [open $flow_dir/eco_route_keepouts.txt w]
    puts -nonewline $channel [join [lmap keepout $keepouts {lrange $keepout 0 4}] \n]
    close $channel
    exec env ECO_DEF=$flow_dir/eco_route_in.def ECO_NETS=$flow_dir/eco_route_nets.txt \
        ECO_KEEPOUTS=$flow_dir/eco_route_keepouts.txt ECO_WIRES=$flow_dir/eco_route_wires.txt \
        FLOW_DIR=$flow_dir NUM_CORES=$num_cores \
        openroad -no_init -no_splash -exit flow/scripts/eco_route.tcl >@ stdout 2>@ stderr
    set channel [open $flow_dir/eco_route_wires.txt]
    set routed 0
    while {[gets $channel line] >= 0} {
        lassign $line name steps
        if {$name ni $names} { error "eco_patch: the ECO route returned $name, which the patch did not touch" }
        wire_write [$block findNet $name] $steps
        incr routed
    }
    close $channel
    if {$routed != [llength $names]} { error "eco_patch: $routed of [llength $names] nets came back routed" }
    file delete $flow_dir/eco_route_in.def
    set markers [patch_markers $names $flow_dir/reports/eco_route_check_$round.rpt]
    puts "eco_patch: route $round: $routed nets routed with [llength $keepouts] keep-outs,\
        [llength $markers] markers on them in the router's check"
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2 nets
        puts [format "eco_patch:   %s on %s at (%.3f, %.3f) - (%.3f, %.3f) um: %s" $type $layer \
                  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
                  [expr {$y2 / double($dbu)}] $nets]
    }
    if {![llength $markers]} break
    if {$round == 4} {
        error "eco_patch: [llength $markers] markers on the routed nets after four routes"
    }

    # Add a keep-out for each marker, or route the other net too where its pair came back
    set grow [expr {round(0.040 * $dbu)}]
    set added {}
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2 nets
        set pair [lsort -unique $nets]
        set others [lmap net $pair {expr {$net in $names ? [continue] : $net}}]
        if {[dict exists $pairs $pair] && [llength $others]} {
            foreach other $others {
                if {$other ni $added} {
                    lappend added $other
                    puts "eco_patch:   $other is routed again with the patch's nets, since its marker with\
                        [join [lmap net $pair {expr {$net eq $other ? [continue] : $net}}]] came back after a keep-out"
                }
            }
            set keepouts [lmap keepout $keepouts {expr {[lindex $keepout 5] eq $pair ? [continue] : $keepout}}]
        } else {
            lappend keepouts [list $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] \
                                  [expr {$y2 + $grow}] $pair]
        }
        dict set pairs $pair 1
    }
    set names [lsort [concat $names $added]]
}

# Put the fill back where it stood, except where a new or resized cell now stands, then fill what
# the patch left free
set claimed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
        set box [$inst getBBox]
        lappend claimed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }
}
set restored 0
set displaced {}
foreach cell $fill {
    lassign $cell name master x y orient
    set master_cell [[ord::get_db] findMaster $master]
    set x_max [expr {$x + [$master_cell getWidth]}]
    set y_max [expr {$y + [$master_cell getHeight]}]
    set taken ""
    foreach box $claimed {
        lassign $box left bottom right top owner
        if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
            set taken $owner
            break
        }
    }
    if {$taken ne ""} {
        puts "eco_patch: fill $name ($master) displaced by $taken"
        lappend displaced $name
        continue
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}

# Legalize with every cell locked, so that the filler placement sees the restored fill
foreach inst [$block getInsts] {
    set status([$inst getName]) [$inst getPlacementStatus]
    if {$status([$inst getName]) eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    $inst setPlacementStatus $status([$inst getName])
}
set fill_masters {}
foreach vt $vt_list {
    set tag [string range $vt 0 end-2]
    lappend fill_masters FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
        DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose
puts "eco_patch: $restored fill cells restored, [llength $displaced] displaced: $displaced"

# Figures against the base
set added 0
set added_fill 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        if {[string match ECO_FILL_* $name]} {
            incr added_fill
        } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr added
        }
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed [expr {[llength [lmap name [dict keys $base_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]] + [llength $displaced]}]
puts "eco_patch: cells added $added, removed $removed, resized $resized, moved $moved; fill cells added $added_fill"

# Save before extraction, which drops the router's patches
write_db $flow_dir/8_eco.odb
write_def $flow_dir/8_eco.def
write_verilog $flow_dir/8_eco.v
puts "saved $flow_dir/8_eco.odb"

# List every net whose wiring differs from the base, the patch's own and any other
set channel [open $flow_dir/reports/eco_patch_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
exec python3 flow/scripts/def_net_changes.py [file rootname $base].def $flow_dir/8_eco.def \
    $flow_dir/reports/eco_patch_nets.txt >@ stdout
stream_gds 8_eco

# Extract as sign-off does and keep the parasitics for the timing reports and views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/8_eco.spef
