# resize_example: one threshold-voltage swap on release 1.3's routed base
#
# Gate-level patch applied by flow/scripts/eco_patch.tcl with make eco-patch ECO=resize_example.
# It moves the NOR2 in front of status_busy from RVT to LVT, which has the same footprint and
# pins, so no cell moves and no net is rerouted. It exists to show the stage on the new base and
# is not part of any release.

resize _171617_ NOR2x1_ASAP7_75t_L was NOR2x1_ASAP7_75t_R
