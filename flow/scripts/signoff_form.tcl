# Post-route timing in sign-off's form

source flow/scripts/setup.tcl
set stem $::env(REPORT_DB)
set mode $::env(REPORT_MODE)
read_db $flow_dir/$stem.odb
read_spef $flow_dir/$stem.spef

# Read one mode's constraints as sign-off reads them, with scan_en held at 0 in the functional mode
set ::clock_tree_built 1
set ::scan_free 0
set ::reset_arcs 0
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Find the slowest clock pin of any register or macro
set block [ord::get_db_block]
set clock_slew 0.0
set clock_pin ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $clock_slew} {
            set clock_slew $slew
            set clock_pin [get_full_name $pin]
        }
    }
}

# Report each class on one line
file mkdir $flow_dir/reports
set corner $::env(VIEW_CORNER)
set report $flow_dir/reports/${stem}_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report
set line [format "%s %s %s: setup %.1f ps, hold %.1f ps, clock pin slew %.1f ps (%s), slew violations %d" \
    $stem $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    $clock_slew $clock_pin [sta::max_slew_violation_count]]
puts $line
set summary [open $report a]
puts $summary $line
close $summary
