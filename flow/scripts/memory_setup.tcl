#!/usr/bin/env tclsh
# Memory set-up

# The 256x64 single-port shape was withdrawn by the memory release. It must never reach a run,
# even through a stale copy, so it is refused by name and any old copy is removed.
set withdrawn {fakeram_256x64}
set shapes {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}

set out_dir build/memories
foreach arg $argv {
    if {[string match -out=* $arg]} {
        set out_dir [string range $arg 5 end]
    } elseif {[string match -* $arg]} {
        puts stderr "memory_setup: unknown option $arg"
        exit 2
    } else {
        lappend requested $arg
    }
}
if {[info exists requested]} {
    set shapes $requested
}

foreach shape $shapes {
    if {$shape in $withdrawn} {
        puts stderr "memory_setup: $shape is withdrawn by the memory release and is refused"
        exit 1
    }
}

if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "memory_setup: FLOW_HOME is not set"
    exit 2
}
set kit $::env(FLOW_HOME)/platforms/asap7

# Read the signal pins of a LEF macro
proc lef_pins {path} {
    set pins {}
    set name ""
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set direction ""
            set use SIGNAL
        } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
        } elseif {$name ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
        } elseif {$name ne "" && [string trim $line] eq "END $name"} {
            if {$use eq "SIGNAL"} {
                dict set pins $name [string tolower $direction]
            }
            set name ""
        }
    }
    close $handle
    return $pins
}

# Read the pins of a Liberty cell, with buses expanded through their bus types
proc liberty_pins {path} {
    set text [read [set handle [open $path]]]
    close $handle
    set widths {}
    foreach {-> type from to} [regexp -all -inline {type\s*\((\w+)\)\s*\{[^\}]*?bit_from\s*:\s*(\d+)\s*;[^\}]*?bit_to\s*:\s*(\d+)} $text] {
        dict set widths $type [list $from $to]
    }
    set pins {}
    foreach place [regexp -all -indices -inline {(?:pin|bus)\s*\(\s*"?\w+"?\s*\)\s*\{} $text] {
        lassign $place first last
        regexp {(pin|bus)\s*\(\s*"?(\w+)} [string range $text $first $last] -> kind name

        # Keep only the group's own attributes, not those of nested groups
        set depth 1
        set body ""
        for {set index [expr {$last + 1}]} {$depth > 0} {incr index} {
            set char [string index $text $index]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}"} {
                incr depth -1
            } elseif {$depth == 1} {
                append body $char
            }
        }
        if {![regexp {direction\s*:\s*"?(\w+)} $body -> direction]} continue
        if {$kind eq "pin"} {
            dict set pins $name $direction
            continue
        }
        regexp {bus_type\s*:\s*"?(\w+)} $body -> type
        lassign [dict get $widths $type] from to
        for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
            dict set pins "$name\[$bit\]" $direction
        }
    }
    return $pins
}

file mkdir $out_dir/lef $out_dir/lib

# Remove views of any shape that is no longer used
foreach stale [concat [glob -nocomplain $out_dir/lef/*.lef] [glob -nocomplain $out_dir/lib/*.lib]] {
    if {[file rootname [file tail $stale]] ni $shapes} {
        puts "memory_setup: removing stale view $stale"
        file delete $stale
    }
}

set failed 0
foreach shape $shapes {
    set lef $kit/lef/$shape.lef
    set lib $kit/lib/NLDM/$shape.lib
    foreach view [list $lef $lib] {
        if {![file exists $view]} {
            puts stderr "memory_setup: $view is not in the installed kit"
            exit 1
        }
    }

    # Check that both views agree on the signal pins
    set lef_view [lef_pins $lef]
    set lib_view [liberty_pins $lib]
    set mismatches 0
    dict for {pin direction} $lef_view {
        if {![dict exists $lib_view $pin]} {
            puts stderr "memory_setup: $shape pin $pin is in the LEF but not in the Liberty"
            incr mismatches
        } elseif {[dict get $lib_view $pin] ne $direction} {
            puts stderr "memory_setup: $shape pin $pin is $direction in the LEF and [dict get $lib_view $pin] in the Liberty"
            incr mismatches
        }
    }
    dict for {pin direction} $lib_view {
        if {![dict exists $lef_view $pin]} {
            puts stderr "memory_setup: $shape pin $pin is in the Liberty but not in the LEF"
            incr mismatches
        }
    }
    if {$mismatches} {
        incr failed
        continue
    }

    file copy -force $lef $out_dir/lef/$shape.lef
    file copy -force $lib $out_dir/lib/$shape.lib
    puts "memory_setup: $shape: [dict size $lef_view] signal pins agree, views copied to $out_dir"
}

if {$failed} {
    exit 1
}
