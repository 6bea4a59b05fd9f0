# The router's checker over one window of a database, in a session of its own
#
# Started by eco_patch.tcl after each ECO route, with CHECK_DB (the patched database with the new
# wires), CHECK_BOX (x1 y1 x2 y2 in database units) and CHECK_REPORT. It runs in a fresh session
# because drt::check_drc keeps the design that it read at its first call: called again in the
# same session, it reports the wires of the first route.

source flow/scripts/setup.tcl
read_db $::env(CHECK_DB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT)
if {![file exists $::env(CHECK_REPORT)]} {
    error "eco_check: the checker wrote no report"
}
