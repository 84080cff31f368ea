# Clock branches balanced by threshold voltage on a routed database
#
# A stage of its own that changes cells in place only (the kit's flavours
# share pins and metal), so no net is routed again and the input's SPEF
# stays valid. It runs in a session of one corner (SS), which reads the
# extracted wires ahead of the constraints, as sign-off does.

set ::open_spef $::env(OUT)/$::env(SPEF_IN).spef
set ::clock_tree_built 1
source $::env(OPEN_TCL)
set block [ord::get_db_block]
puts [format "inplace: WNS %.1f ps, hold WNS %.1f ps before" [sta::worst_slack -max] [sta::worst_slack -min]]
source flow/scripts/eco_clock_vt.tcl
puts [format "inplace: WNS %.1f ps, hold WNS %.1f ps after" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $out/$::env(STAGE_OUT).odb
