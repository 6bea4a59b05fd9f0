# Constraint, macro and supply checks on the placed design

source flow/scripts/setup.tcl
set stage [expr {[info exists ::env(CI_STAGE)] ? $::env(CI_STAGE) : "3_2_scan.odb"}]
read_db $flow_dir/$stage
set_flow_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Read each mode's SDC as sign-off does, and catch names that match nothing
foreach mode {func shift} {
    set ::clock_tree_built 0
    unset -nocomplain ::scan_free
    utl::teeStringBegin
    read_sdc flow/constraints/$mode.sdc
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {WARNING STA-\d+.*(not found|matches nothing|no matching)} $line]} {
            fail "$mode: $line"
        }
    }

    # Every endpoint must be constrained
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (is|are) (\d+) (.*)$} $line -> - count what]} {
            fail "$mode: $count $what"
        }
    }
    puts "$mode: constraints read, check_setup done"
}

# Macros: legal orientation, inside the core, on the grid, apart from each other
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is [$inst getOrient], not R0 or MY"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < round($core_x0 * $dbu) || [$box yMin] < round($core_y0 * $dbu) ||
        [$box xMax] > round($core_x1 * $dbu) || [$box yMax] > round($core_y1 * $dbu)} {
        fail "macro $name lies outside the core"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend macros $name $box
}
puts "macros: [expr {[llength $macros] / 2}] checked"

# Supplies: every supply pin on its net, and each net in one piece
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    fail "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net: $message"
    }
}
puts "supplies: checked"

if {[llength $failures]} {
    puts "ci checks: [llength $failures] failures"
    exit 1
}
puts "ci checks: passed"
