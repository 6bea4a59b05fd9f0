# Round trip of flow/scripts/wire_codec.tcl on every routed net of a database
#
# openroad -no_init -exit scripts/wire_codec_check.tcl, with CODEC_DB (a routed .odb) and
# CODEC_OUT (a folder). Writes the DEF before, writes every net's wire as steps and builds it again
# from them, writes the DEF after, and passes when the two DEFs are byte for byte the same. It also
# runs wire_boxes on every wire, which must not stop, but does not judge the shapes that it gives.
# CODEC_BREAK=1 drops the first patch (rect step) on the way, to show that the check catches a
# lost shape.

source flow/scripts/wire_codec.tcl
set out $::env(CODEC_OUT)
file mkdir $out
read_db $::env(CODEC_DB)
set block [ord::get_db_block]
write_def $out/before.def

set nets 0
set steps_total 0
set boxes_total 0
set broken 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set steps [wire_steps $wire]
    set boxes [wire_boxes $wire]
    if {[info exists ::env(CODEC_BREAK)] && $::env(CODEC_BREAK) == 1 && !$broken} {
        set index [lsearch -index 0 $steps rect]
        if {$index >= 0} {
            set steps [lreplace $steps $index $index]
            set broken 1
            puts "wire_codec_check: dropped a patch of [$net getName]"
        }
    }
    wire_write $net $steps
    incr nets
    incr steps_total [llength $steps]
    incr boxes_total [llength $boxes]
}
write_def $out/after.def
puts "wire_codec_check: $nets nets, $steps_total steps, $boxes_total shapes"
set status 0
if {[catch {exec cmp $out/before.def $out/after.def} message]} {
    puts "wire_codec_check: FAIL, the DEF differs after the round trip: $message"
    set status 1
}
if {$status == 0} {
    puts "wire_codec_check: PASS, the DEF is the same after the round trip"
}
exit $status
