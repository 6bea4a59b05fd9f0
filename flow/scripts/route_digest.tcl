# Placement and global-route guides of a database, as sorted text for comparison

read_db $::env(DIGEST_DB)
set block [ord::get_db_block]
set out $::env(DIGEST_OUT)

# Write every instance's master, origin, orientation and status
set lines {}
foreach inst [$block getInsts] {
    lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
}
set channel [open $out.insts w]
puts $channel [join [lsort $lines] \n]
close $channel

# Write every net's guides in the order the database keeps them
set lines {}
set guides 0
foreach net [$block getNets] {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr guides
    }
    lappend lines "[$net getName]: [join $boxes {, }]"
}
set channel [open $out.guides w]
puts $channel [join [lsort $lines] \n]
close $channel
puts "route_digest: [llength [$block getInsts]] instances, $guides guides on [llength $lines] nets"
