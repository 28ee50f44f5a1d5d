source flow/setup.tcl
source flow/diodes.tcl
read_db $build/5_5_eco3.odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Cells that repair moved or added after filling leave gaps, which get fill here.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {[check_macro_diodes]} { error "SRAM pins without a diode beside them" }

# The database and the DEF are written before any extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v

# TIMING ON EXTRACTED WIRES
# The extraction rules are those of the OpenROAD flow's platform for this kit, the same that sign-off reads.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $build/6_final_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $build/6_final.spef > $spef
    if {[catch {exec grep -m 1 -x -q "\\*C_UNIT $scale PF" $spef}]} { error "$build/6_final.spef has no *C_UNIT 1 PF" }
    read_spef -corner $corner $spef
}
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build/final_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/final_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $build/final_timing.rpt
foreach corner {slow fast} {
    puts [format "FLOW %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_design_area
