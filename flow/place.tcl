source flow/setup.tcl
read_db $build/2_2_pdn.odb
design_settings
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# CHANNEL G KEEP-OUT
# Nothing crosses a macro row, and the placer sees no cost in a net from channel G to channel K, which has to
# go round through the street, the east gap or the west region. Channel G is therefore kept for the register
# stages along its two pin edges. Its middle is a placement blockage over both columns, so that the filter stays
# in channel K and the west region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(24.0 * $dbu)}]
foreach {gate bank} {u_gate0.u_macro u_bank4.u_macro u_gate1.u_macro u_bank5.u_macro} {
    set gate_box [[$block findInst $gate] getBBox]
    set bank_box [[$block findInst $bank] getBBox]
    set low [expr {[$gate_box yMax] + $strip}]
    set high [expr {[$bank_box yMin] - $strip}]
    odb::dbBlockage_create $block [$gate_box xMin] $low [$gate_box xMax] $high
    puts [format "FLOW channel G keep-out over %s: y %.2f to %.2f um" $gate [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# GLOBAL PLACEMENT
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# PORT BUFFERS
# Every switching port gets a buffer of its own beside the pin, so that the block's port timing does not
# depend on where the logic behind it was placed. Clock ports and the inputs held by case analysis are left
# out by the command, and test_mode and scan_en get their trees from repair.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# TIE CELLS
# Synthesis leaves one tie-high cell for the reset pins of every flop without a reset, and repair gives each pin
# a tie cell of its own beside it. flow/scan.tcl merges them.
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO

# RESET TREES
# The core reset leaves its synchronizer on one net to about 7,900 flops, and a fanout repair gave it weak
# buffers on long wires that missed recovery by 0.45 ns (route-3). Each reset net is therefore rebuilt here, in
# place of the placer's buffers, as a tree by location (flow/trees.tcl): leaf groups of at most 8 pins within
# 120 um, each with a buf_4, and buf_16 levels above them whose groups span at most 480 um, 1,920 um and so on,
# so that every flop sees the release within the same cycle.
source flow/trees.tcl
set reset_tree [dict create prefix reset_tree leaf sg13g2_buf_4 upper sg13g2_buf_16 span [expr {120.0 * $dbu}] growth 4 type SIGNAL]
set reset_roots [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr reset_roots [tree_root [$pin getNet]]
}
dict for {net count} $reset_roots {
    set driver [$net getFirstOutput]
    if {$count <= 64 || $driver eq "NULL" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} continue
    puts "FLOW reset tree on [$net getName]: [rebuild_tree $net $reset_tree] loads"
}
puts "FLOW reset tree buffers: [expr {[info exists ::tree_count(reset_tree)] ? $::tree_count(reset_tree) : 0}]"

# REPAIR
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 0.05
remove_buffer_chains
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/place_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $build/place_timing.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build/3_place.odb
write_def $build/3_place.def
