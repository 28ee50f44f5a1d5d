source flow/setup.tcl
source flow/diodes.tcl
source flow/routing.tcl
read_db $build/5_4_eco2.odb
design_settings
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_thread_count 8

# REPAIR ON THE FINAL ROUTE
# The second ECO sizes on the extraction of the first ECO's route and then routes the whole block again, which
# moves the worst paths by up to 0.16 ns (route-15: +0.094 ns before that route, -0.068 ns after it on the
# flow's extraction, -0.012 ns at sign-off, at u_mbist.fail_mask_q[8]), and leaves an SRAM input's slew where
# the new route puts it (route-15: 0.672 ns against 0.595 ns at u_bank4 A_DIN[60]). This stage repairs on the
# extraction of that final route and routes again only the nets of the cells that it adds, resizes or moves:
# every other wire, the clock trunks among them, stays as it is.
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $build/5_5_eco3_routed_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $::env(SPEF) > $spef
    if {[catch {exec grep -m 1 -x -q "\\*C_UNIT $scale PF" $spef}]} { error "$::env(SPEF) has no *C_UNIT 1 PF" }
    read_spef -corner $corner $spef
}
sram_hold_margin
proc report_slacks {when} {
    foreach corner {slow fast} {
        puts [format "FLOW %s %s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, hold TNS %.3f ns" $when $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}
report_slacks "before ECO3"
report_check_types -max_slew -max_capacitance -violators > $build/5_5_eco3_electrical_before.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before_cells [cell_states $block]

# Registers and clock nets keep their cells and wires: a register of another drive puts its clock pin
# elsewhere, and the clock trunks' wires are not routed again here.
set clock_nets [dict create]
foreach clock_net [sta::find_all_clk_nets] { dict set clock_nets [$clock_net getName] 1 }
# all_registers lists the SRAMs too, which keep their pins free for buffers.
foreach register [all_registers -cells] {
    if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} { set_dont_touch $register }
}
foreach name [dict keys $clock_nets] { set_dont_touch [get_nets $name] }

remove_fillers
global_route -start_incremental

# SRAM PINS
# The pins' limits are 0.595 ns of slew on the inputs and 64 fF of load on the outputs at slow. Only the nets
# changed here are routed again, so the margins cover only the difference between this extraction and
# sign-off's (route-15's pin: 0.68 ns on this extraction, 0.672 ns at sign-off): an input above 0.5 ns gets a buf_4 beside
# it, and an output above 58 fF a buf_4 beside it that drives the net's loads.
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
            if {[get_property $pin slew_max] <= 0.5} continue
            puts "FLOW SRAM input [get_full_name $pin]: [format %.3f [get_property $pin slew_max]] ns, gets a buf_4"
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] -buffer_name sram_input_buffer
            incr pin_inputs
        } else {
            set load 0.0
            foreach scene [sta::scenes] {
                set load [expr {max($load, [$net wire_capacitance $scene max] + [$net pin_capacitance $scene max])}]
            }
            if {$load <= 0.058e-12} continue
            puts "FLOW SRAM output [get_full_name $pin]: [format %.1f [expr {$load * 1e15}]] fF, gets a buf_4"
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] -buffer_name sram_output_buffer
            incr pin_outputs
        }
    }
}
puts "FLOW SRAM pins buffered: $pin_inputs inputs, $pin_outputs outputs"
report_slacks "after SRAM pins"

# SETUP BY SIZING
# Sizing only, so that no other net changes its topology. The nets of resized cells are routed again below,
# close to their old wires.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap
report_slacks "after sizing"

# HOLD
# Sizing speeds paths up. The second ECO repaired hold to 0.08 ns at fast, and its route left 0.067 ns on this
# extraction in route-15, which sign-off read as +0.094 ns. Hold is repaired here only below 0.05 ns. Hold
# repair adds delay cells behind register outputs, which the registers' dont_touch would forbid; it resizes no
# register, which is checked.
set registers {}
foreach register [all_registers -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![[$inst getMaster] isBlock]} { dict set registers [$inst getName] [[$inst getMaster] getName] }
}
if {[sta::worst_slack -corner fast -min] < 0.05} {
    foreach name [dict keys $registers] { unset_dont_touch [get_cells $name] }
    unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.1
    report_slacks "after hold repair"
}
dict for {name master} $registers {
    if {[[[$block findInst $name] getMaster] getName] ne $master} { error "register $name was resized" }
}
# The router's antenna repair below may put a diode on a clock net.
foreach name [dict keys $registers] { unset_dont_touch [get_cells $name] }
foreach name [dict keys $clock_nets] { unset_dont_touch [get_nets $name] }

# Buffers ahead of an SRAM pin take the pin off its diode's net (flow/diodes.tcl).
insert_macro_diodes

# New and resized cells are legalized with every other cell locked, and so are the diodes that legalization
# pushes out of reach.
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
for {set round 1} {$round <= 3} {incr round} {
    if {[insert_macro_diodes] == 0} break
    detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ECO ROUTE
# The nets of every cell that is new, resized or moved lose their wires and are routed again from new guides.
# Every other wire is marked FIXED for the router, which then routes around it: left ROUTED, the router tore up
# and rerouted clock trunks and signal wires near the changed cells, and left 134 nets, pclk and most of them
# clock nets, in pieces (trial on route-15's database). After the route the wires are marked ROUTED again.
set after_cells [cell_states $block]
set changed {}
dict for {name state} $after_cells {
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $state} { lappend changed $name }
}
set dirty [dict create]
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $clock_nets [$net getName]]} { error "ECO3 would route clock net [$net getName] again" }
        dict set dirty [$net getName] $net
    }
}
dict for {name net} $dirty {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "FLOW ECO3: [llength $changed] cells new, resized or moved, wires removed from [dict size $dirty] nets"
global_route -end_incremental -congestion_report_file $build/5_5_eco3_congestion.rpt

write_def $build/5_5_eco3_wires.def
set rects [wire_rects $build/5_5_eco3_wires.def $dbu]
file delete $build/5_5_eco3_wires.def

# ROUTER'S CHECK
# With every other wire FIXED the router reports no violation against a FIXED wire, but the checker that
# sign-off runs found one of the routed nets shorted to a FIXED one on Metal2 over a resized gate's pin
# (route-16). The checker run in the routing session did not see it, and run on the written database it did.
# So the database is written and the checker runs on it in a session of its own, and every marker on a net
# routed here is printed. The stage does not repair them: freeing the FIXED net left it open after three
# routes, and putting the resized gate back to its old size left its nets shorted to the same wire
# (route-17). The checker's markers on clock nets of a non-default rule alone were in the block before, and
# sign-off holds those nets to the LEF's spacing.
# The route runs in a procedure. At the top level of this script, nested in a loop of rounds, the open-net loop
# below kept going after it found no open net, past its own limit of three passes (route-17).
proc eco_route {block build rects free route_args} {
    set fixed {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[dict exists $free [$net getName]]} continue
        set net_rects [expr {[dict exists $rects [$net getName]] ? [dict get $rects [$net getName]] : {}}]
        set_wire_type $net FIXED $net_rects
        lappend fixed [list $net $net_rects]
    }
    puts "FLOW ECO3: wires of [llength $fixed] nets marked FIXED, [dict size $free] nets free"

    detailed_route {*}$route_args
    set repairs 0
    while {$repairs < 3 && [check_antennas -report_file $build/5_5_eco3_antennas.rpt]} {
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        detailed_route {*}$route_args
        incr repairs
    }
    puts "FLOW ECO3 antenna repair rounds: $repairs"
    set pass 1
    set open [open_nets $block]
    puts "FLOW ECO3 route pass $pass: [llength $open] open nets"
    while {[llength $open] > 0} {
        if {$pass >= 3} { error "nets still open after three routes: [lrange [lmap net $open { $net getName }] 0 9]" }
        foreach net $open {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route {*}$route_args
        incr pass
        set open [open_nets $block]
        puts "FLOW ECO3 route pass $pass: [llength $open] open nets"
    }
    if {[file size $build/5_5_eco3_drc.rpt] > 0} { error "the ECO route left violations in $build/5_5_eco3_drc.rpt" }

    # A net held FIXED was routed again only if it was open, and then its new wire is ROUTED already.
    set unfixed 0
    foreach row $fixed {
        lassign $row net net_rects
        if {[$net getWire] eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        $decoder next
        if {[$decoder getWireType] ne "FIXED"} continue
        set_wire_type $net ROUTED $net_rects
        incr unfixed
    }
    puts "FLOW ECO3: wires of $unfixed nets marked ROUTED again"

    set ours 0
    set others 0
    foreach marker [checker_markers [fresh_checker $build]] {
        lassign $marker nets box
        set routed_here 0
        foreach name $nets {
            if {[dict exists $free $name]} { set routed_here 1 }
        }
        if {$routed_here} {
            incr ours
            puts "FLOW ECO3 checker marker on nets routed here: [join $nets { and }] at $box um"
        } else {
            incr others
        }
    }
    puts "FLOW ECO3 router's checker: $ours markers on nets routed here, $others on other nets"
    return $fixed
}
set fixed [eco_route $block $build $rects $dirty \
    [list -output_drc $build/5_5_eco3_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]]

# The shapes of each net were compared when it was written; its patches are compared here, read from a new DEF.
write_def $build/5_5_eco3_wires.def
set changed [changed_wire_rects $build/5_5_eco3_wires.def $dbu $fixed]
file delete $build/5_5_eco3_wires.def
if {[llength $changed]} { error "patches changed on [llength $changed] nets held FIXED: [lrange $changed 0 9]" }
puts "FLOW ECO3: patches of the [llength $fixed] nets held FIXED unchanged"
set violations [check_antennas -report_file $build/5_5_eco3_antennas.rpt]
puts "FLOW ECO3 antennas: nets still in violation: $violations"
if {![design_is_routed]} {
    error "the design has unrouted nets after the third ECO"
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
if {[check_macro_diodes]} { error "SRAM pins without a diode beside them" }
write_db $build/5_5_eco3.odb
