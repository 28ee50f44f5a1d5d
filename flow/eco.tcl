source flow/setup.tcl
source flow/diodes.tcl
read_db $build/5_2_route.odb

# NET NAMES
# A net named exactly as an instance (the SRAM clock spines of the clock-tree stage) is read by the SPEF
# readers as that instance's pin, so its parasitics are lost (STA-1652). Such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        set name [$net getName]
        $net rename "${name}_net"
        puts "FLOW net $name renamed ${name}_net"
    }
}

design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_thread_count 8

# TIMING ON EXTRACTED WIRES
# The first repair reads the same extraction as the final stage and sign-off, not estimates, since the routes
# round the macro rows are far longer than the placer's Steiner trees. flow/extract.tcl wrote it. Nets that
# repair changes have no extraction and get wire load models (EST-0027): setting placement estimates first
# stops repair with EST-0104. Sign-off times the slow corner with 1.12 times the extracted capacitance and the
# fast corner with 0.88 times it, and the ECO reads the same: on nominal capacitance a weak MBIST gate's path
# read 0.47 ns better than at sign-off (route-5).
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $build/5_3_eco_routed_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $build/5_3_eco_routed.spef > $spef
    if {[catch {exec grep -m 1 -x -q "\\*C_UNIT $scale PF" $spef}]} { error "$build/5_3_eco_routed.spef has no *C_UNIT 1 PF" }
    read_spef -corner $corner $spef
}

foreach corner {slow fast} {
    puts [format "FLOW before ECO %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -violators > $build/5_3_eco_electrical_before.rpt

# CELLS BEFORE
set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Fill leaves so that new and larger cells find room. Slew and capacitance first, then setup, then hold with a
# margin that covers the difference between this extraction and sign-off's.
# A net that repair creates is judged on a wire load model, which sees a few femtofarads where the route may
# cross the block, and a buf_1 so chosen left 2.49 ns of slew at two SRAM BIST address pins (route-4). New
# buffers here are therefore buf_4 at least.
remove_fillers
global_route -start_incremental
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_electrical
# The chained rebuffer cells are kept. Removing them one call a cell inside this incremental route stopped
# with GRT-0703 on route-14, after the setup repair had already reached +0.056 ns.
repair_timing -setup -setup_margin 0.05
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
sram_hold_margin
repair_timing -hold -hold_margin 0.08

# SRAM PINS
# The SRAM pins' own limits (0.6 ns of slew on the inputs and 64 fF of load on the outputs at slow) lie far
# below the standard cells', and repair leaves nets just inside them that the full route below takes over them
# again (route-6: 0.74 ns at six inputs, 67 fF at three outputs). An input above 0.45 ns gets a buf_4 beside
# it, and an output above 51 fF a buf_4 beside it that drives the net's loads.
set dbu [$block getDbUnitsPerMicron]
set pin_inputs 0
set pin_outputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[string match "*CLK" [get_property $pin lib_pin_name]]} continue
        set net [get_nets -of_objects $pin]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
            set y [expr {[$box yMin] / double($dbu) - 4.0}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + 4.0}]
        }
        if {[get_property $pin direction] eq "input"} {
            if {[get_property $pin slew_max] <= 0.45} continue
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] -buffer_name sram_input_buffer
            incr pin_inputs
        } else {
            set load 0.0
            foreach scene [sta::scenes] {
                set load [expr {max($load, [$net wire_capacitance $scene max] + [$net pin_capacitance $scene max])}]
            }
            if {$load <= 0.051e-12} continue
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] -buffer_name sram_output_buffer
            incr pin_outputs
        }
    }
}
puts "FLOW SRAM pins buffered: $pin_inputs inputs, $pin_outputs outputs"

# Buffers that repair put ahead of an SRAM pin, or behind its output, take the pin off its diode's net
# (flow/diodes.tcl). New diodes are legalized with the new cells.
insert_macro_diodes

# Cells that repair left as they were are locked while new and resized cells are legalized, so that only
# those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $before_cells $name]} continue
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# A diode that legalization pushed out of its pin's reach gets another one.
place_macro_diodes
check_placement -verbose

set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $before_cells $name]} {
        incr new_cells
    } elseif {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr changed_cells
    }
}
puts "FLOW ECO: $new_cells new cells, $changed_cells resized or moved"
global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt

# An incremental detailed route over the old wires left the trunk nets' wires in pieces that extraction could
# not join (runs/eco-1), so every signal wire is removed and the whole block is routed again from the global
# route's guides.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "FLOW ECO: wires removed from $removed nets"

# ROUTE
set route_args [list -output_drc $build/5_3_eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $build/5_3_eco_antennas.rpt] && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
}
set violations [check_antennas -report_file $build/5_3_eco_antennas.rpt]
puts "FLOW ECO antenna repair rounds: $rounds, nets still in violation: $violations"
if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
check_macro_diodes
write_db $build/5_3_eco.odb
