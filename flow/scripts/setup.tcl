# Flow set-up for every stage

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}
set vt_list [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : "LVT RVT SLVT"}]
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $num_cores

suppress_message STA 1212
suppress_message STA 1111
suppress_message PPL 70

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach memory $memories {
    read_lef build/memories/lef/$memory.lef
}

# Read Liberty at the slow and fast corners, or at one corner alone for a view or a report
set corner_tags {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_tags [dict filter {slow SS fast FF typical TT} key $::env(VIEW_CORNER)]
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
    foreach vt $vt_list {
        foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
        }
    }
    foreach memory $memories {
        read_liberty -corner $corner build/memories/lib/$memory.lib
    }
}

# Set the wire models
proc set_flow_rc {} {
    source $::platform/setRC.tcl

    # Estimate clock wires on M5, since the tree is routed there and not at the platform's average
    set_wire_rc -clock -layer M5

    # Give M8 and M9 the extraction rules' resistance, because the platform leaves them at zero
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# Barred cells
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

proc bar_cells {} {
    foreach pattern $::dont_use_patterns {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc load_stage {odb {tree_built 0}} {
    read_db $::flow_dir/$odb
    set ::clock_tree_built $tree_built
    read_sdc $::sdc_file
    set_flow_rc
    bar_cells
}

# Read the constraints once the parasitics are in place. The port budgets count from the register
# nearest the mean clock arrival, and that register is chosen when the constraints are read.
proc load_routed_stage {odb spef} {
    read_db $::flow_dir/$odb
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/$spef
    }
    set ::clock_tree_built 1
    read_sdc $::sdc_file
    set_flow_rc
    bar_cells
}

proc save_stage {odb} {
    # Join the supply pins of cells added in the stage
    if {[llength [[ord::get_db_block] getNets]] && [[ord::get_db_block] findNet VDD] ne "NULL"} {
        global_connect
    }
    write_db $::flow_dir/$odb
    puts "saved $::flow_dir/$odb"
}

# Leave scan_en free in the flow, so that the shift paths are timed and repaired at the
# functional periods together with the functional paths
set ::scan_free 1

# Time the reset pins' paths to in_ready, which sign-off leaves untimed
set ::reset_arcs 1
set sdc_file flow/constraints/func.sdc

# Stream the GDS from the DEF. The technology file names its LEFs relative to the DEF's folder.
proc stream_gds {stem} {
    set flow_dir $::flow_dir
    set platform $::platform
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    set gds {}
    foreach vt $::vt_list {
        set tag [string range $vt 0 end-2]
        lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
        lappend gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
    }
    foreach memory $::memories {
        lappend lefs [file normalize build/memories/lef/$memory.lef]
    }
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
        --output $flow_dir/klayout.lyt --lef-files {*}$lefs --reference-dir $flow_dir

    # Trim the router's zero-extension wire ends first, or the GDS loses the ends of their wires
    exec python3 flow/scripts/trim_def_ends.py $flow_dir/$stem.def $flow_dir/${stem}_stream.def >@ stdout

    set ::env(GDS_ALLOW_EMPTY) fake.*
    exec klayout -zz -rd design_name=themisto_ldp -rd in_def=$flow_dir/${stem}_stream.def -rd in_files=[join $gds] \
        -rd seal_file= -rd out_file=$flow_dir/$stem.gds -rd tech_file=$flow_dir/klayout.lyt -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
    puts "saved $flow_dir/$stem.gds"
}

# Move register clock pins that hang far from their driver on a branch net to the nearest tree
# buffer of that branch. Clock gates, SRAM clock buffers and delay chains stay where they are. The tree builder leaves a few registers on branch nets that run 70 um
# to a cluster of leaf buffers, and the wire's far end then misses the clock slew limit.
proc hang_far_sinks_on_leaves {max_distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set buffers {}
        set registers {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
                lappend buffers $iterm
            } elseif {[$iterm isClocked] && [regexp {^(DFF|SDF)} [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {$driver eq "" || ![llength $buffers] || ![llength $registers]} continue
        lassign [$driver getAvgXY] - driver_x driver_y
        foreach register $registers {
            lassign [$register getAvgXY] - x y
            if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $max_distance_um} continue
            set nearest ""
            foreach buffer $buffers {
                lassign [$buffer getAvgXY] - buffer_x buffer_y
                set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $buffer
                    set nearest_distance $distance
                }
            }
            set leaf [[[$nearest getInst] findITerm Y] getNet]
            $register disconnect
            $register connect $leaf
            dict set changed [$net getName] $net
            dict set changed [$leaf getName] $leaf
            puts [format "moved %s from %s to %s, %.1f um away" [[$register getInst] getName] [$net getName] \
                [$leaf getName] [expr {$nearest_distance / double($dbu)}]]
        }
    }
    return $changed
}
