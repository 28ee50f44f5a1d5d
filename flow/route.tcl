source flow/setup.tcl
read_db $build/5_1_grt.odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# The detailed router is the longest step, so it alone runs on eight threads.
set_thread_count 8

# DETAILED ROUTE
set route_args [list -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
write_db $build/5_2_route_first.odb

# ANTENNAS
# Fill cells take every free site, so they leave while the diodes are placed. Rerouting after a repair can
# break another net, so repair and route alternate up to three times.
set rounds 0
while {[check_antennas -report_file $build/5_2_antennas.rpt] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
    incr rounds
}
set violations [check_antennas -report_file $build/5_2_antennas.rpt]
puts "FLOW antenna repair rounds after routing: $rounds, nets still in violation: $violations"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

report_design_area
write_db $build/5_2_route.odb
