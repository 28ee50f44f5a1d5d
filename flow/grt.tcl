source flow/setup.tcl
source flow/diodes.tcl
read_db $build/4_1_grid.odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
# Clock nets stay off Metal2, which the router would leave at the default width on short trunk nets between
# neighbouring buffers. Metal2 is then used only in the via stacks at their pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# SRAM PIN DIODES (flow/diodes.tcl)
place_macro_diodes
check_placement -verbose

# LAYER ADJUSTMENTS
# Metal2 carries most cell pin access and Metal3 the short links between rows, so global routing leaves more of
# their tracks to the detailed router. This took detailed routing on this kit under half the time of a flat
# reduction. Metal3 keeps 0.35, not 0.5: at 0.5 it was the one full layer (51% of its derated tracks against
# 13% on Metal4), and channel K's overflow sent nets of the filter round the macro rows (route-4).
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# Congestion is allowed here so that the database and the congestion report are written, and the stage fails
# below on any overflow.
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $build/grt_congestion.rpt -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $messages -> overflow]} {
    error "global_route printed no congestion report"
}
puts "FLOW global route overflow: $overflow"
if {$overflow > 0} {
    write_db $build/5_1_grt_failed.odb
    error "global route overflows on $overflow edges, see $build/grt_congestion.rpt"
}

# REPAIR ON ROUTES
# Each repair is followed by legalization and an incremental route of the nets that it moved.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt

estimate_parasitics -global_routing
global_route -start_incremental
# The chained rebuffer cells stay until the ECO. Removed here on route-14's clock-tree database, they left the
# stage at -0.574 ns after hold repair, against -0.289 ns with them kept.
repair_timing -setup -setup_margin 0.02
# A hold margin of 30 ps left 13 paths into SRAM data inputs 64 ps short at the fast corner on extracted wires
# (runs/route-1), so the margin is 80 ps.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.08
# Buffers that repair put ahead of an SRAM pin, or behind its output, take the pin off its diode's net.
place_macro_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_timing.rpt

# ANTENNAS
# The router's rules count every gate pin that a net reaches on a lower metal, so a diode goes beside each
# gate that a long net breaks.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# FILL
# Fill cells go in before detailed routing, so that the router sees them. The kit's decap cells are left out,
# because their Metal1 breaks the kit's rule M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
write_guides $build/5_1_grt.guide

# TIMING ON ROUTES
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $build/grt_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/grt_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $build/grt_timing.rpt
foreach corner {slow fast} {
    puts [format "FLOW %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area
check_macro_diodes

write_db $build/5_1_grt.odb
