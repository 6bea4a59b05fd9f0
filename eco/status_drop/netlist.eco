# status_drop: frustum drops no longer set the sticky bit
#
# Gate-level patch on the routed database of release 1.1, applied by flow/scripts/eco_patch.tcl.
# Commands: connect INSTANCE/PIN NET [was NET], disconnect INSTANCE/PIN [was NET],
# remove INSTANCE [was MASTER], add INSTANCE MASTER, resize INSTANCE MASTER [was MASTER], net NAME.
# A name that matches nothing, or a pin or cell that is not what 'was' states, stops the stage
# before the database changes.
#
# The flag's next state in the base is
#   D = NOR2(reset, AND4(lane 1 drop_n, flag_n, lane 0 drop_n, AND4(transform point drop_n,
#       transform pair drop_n, lane 2 drop_n, decoder point drop_n)))
# with every input taken from a register's QN. The lanes' drop_valid registers are the frustum
# drops. After the patch
#   D = NOR2(reset, AND4(transform point drop_n, transform pair drop_n, flag_n, decoder point drop_n))

# Take the flag into the inner AND4 in place of lane 2's drop
connect _172633_/C _001160_ was net9044

# Feed the NOR2 from the inner AND4, and remove the outer AND4 with lanes 0 and 1
connect _172635_/B _034146_ was _034147_
remove _172634_ was AND4x1_ASAP7_75t_R
