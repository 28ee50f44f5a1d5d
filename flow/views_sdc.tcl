source flow/views_corner.tcl
set mode $::env(MODE)

# CONSTRAINTS
# One mode and one corner a session, as sign-off reads them. The resolved port budgets name the register that
# stands for the mean clock arrival at this corner, which differs between corners.
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 6 $views/cta_${mode}_$corner.sdc
puts [format "FLOW views %s %s setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
