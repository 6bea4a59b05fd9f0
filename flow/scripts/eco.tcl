# Timing ECO on the routed database

source flow/scripts/setup.tcl

# Time with the final stage's parasitics. Extracting here would drop the router's patches from
# every wire of the database that this stage saves.
load_routed_stage 6_final.odb 6_final.spef
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Take the fill out first, since locked fill would keep every free site
remove_fillers

# Keep every placed cell where it is, so that only new and resized cells move
set held {}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Move registers left far from their driver on a branch of the clock tree
set changed [hang_far_sinks_on_leaves 40]

# Repair slew, setup and hold on the routed parasitics at both corners
global_route -start_incremental
set before [llength [$block getInsts]]
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

# Pad new and resized cells by one site, so that no pin of an untouched neighbour loses the access
# that the router found for it on the first route
set moving {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    $inst setPlacementStatus PLACED
    lappend moving $inst
}
if {[llength $moving]} {
    set_placement_padding -instances [lmap inst $moving {sta::find_instance [$inst getName]}] -left 1 -right 1
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
if {[llength $moving]} {
    set_placement_padding -instances [lmap inst $moving {sta::find_instance [$inst getName]}] -left 0 -right 0
}

# Drop the wires of every net on a new or resized cell, so that they are routed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - $before}] instances added, [dict size $changed] nets to route again"
global_route -end_incremental

# Route again only what changed. With nothing to repair, the routed database stands as it is.
if {[dict size $changed] == 0} {
    set attempts {}
} else {
    set attempts {1 2 3}
}

# Route again. The router can stop on pins of untouched nets that lost their access points
# (DRT-1231), so drop those nets' wires as well and try again.
foreach attempt $attempts {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set dropped 0
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr dropped
    }
    puts "ECO: detailed route attempt $attempt stopped ($message), $dropped nets to route again"
    if {$dropped == 0 || $attempt == 3} {
        error "ECO: detailed route failed: $message"
    }
}

# Fill the sites again
set fill {}
foreach vt $vt_list {
    set tag [string range $vt 0 end-2]
    lappend fill FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
        DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}
filler_placement $fill
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog $flow_dir/7_eco.v
puts "saved $flow_dir/7_eco.odb"
stream_gds 7_eco

# Extract as sign-off does and keep the parasitics. The timing reports come from sessions of their
# own (signoff_form.sh), which read these parasitics ahead of the constraints.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/7_eco.spef
