source flow/setup.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design $::env(TOP)
design_settings
read_constraints $::env(SDC_FUNC)
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the standard cells and macros at 53% utilization, twice as wide as tall. The cell area is the
# synthesized area with each flop counted at the size of its scan twin, plus 25% for the clock tree, repair and
# hold buffers.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] eq "sg13g2_dfrbp_1"} { incr flops }
}
set flop [[ord::get_db] findMaster sg13g2_dfrbp_1]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_growth [expr {$flops * ([$scan_flop getWidth] * [$scan_flop getHeight] - [$flop getWidth] * [$flop getHeight]) / double($dbu * $dbu)}]
set planned_cell_area [expr {1.25 * ($cell_area + $scan_growth)}]
set core_area [expr {($planned_cell_area + $macro_area) / 0.53}]
set row_height 3.78
set site_width 0.48
set core_height [expr {$row_height * round(sqrt($core_area / 2.0) / $row_height)}]
set core_width [expr {$site_width * round(2.0 * $core_height / $site_width)}]
puts "FLOW outline: $flops flops, cell area [format %.0f $cell_area] um2, planned [format %.0f $planned_cell_area] um2,\
    macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Signal pins sit on the die edge, and the margin keeps the first row clear of them.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The kit's own track offsets miss the cell grid, so every routing layer gets the cell pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO ROWS
# Columns A (west) and B (east) are 784.48 um wide with a 200 um street between them, and column B ends 100 um
# short of the east edge of the core. The west region takes the rest of the width. Nothing crosses a macro row,
# so the street, the east gap and the west region carry every net between channels. Rows run from the south
# edge to the north edge with 12 um between macro backs. Channels D, G and K share the remaining height as
# 270:120:255, as planned for MULTS = 3, and channel K is what is left below the top row.
set column_width 784.48
set street 200.0
set east_gap 100.0
set west_region [expr {$core_width - 2 * $column_width - $street - $east_gap}]
set column_a [expr {$margin_x + $site_width * floor($west_region / $site_width)}]
set column_b [expr {$margin_x + $site_width * floor(($core_width - $column_width - $east_gap) / $site_width)}]

set back_gap 12.0
set macro_rows [expr {136.97 + 118.78 + 4 * 64.36 + 2 * $back_gap}]
set channels [expr {$core_height - $macro_rows}]
set channel_d [expr {$channels * 270.0 / 645.0}]
set channel_g [expr {$channels * 120.0 / 645.0}]
if {$west_region < 400.0 || $channel_g < 60.0} {
    error "outline too small for the macro rows: west region $west_region um, channel G $channel_g um"
}

# Each entry is the instance pattern, its master, its row's south edge and orientation. R0 macros face south
# with their pins, MX macros face north, so every pin edge faces a channel.
set y_r 0.0
set y_l [expr {$y_r + 136.97 + $channel_d}]
set y_g [expr {$y_l + 118.78 + $back_gap}]
set y_t4 [expr {$y_g + 64.36 + $channel_g}]
set y_t2 [expr {$y_t4 + 64.36 + $back_gap}]
set y_t0 [expr {$core_height - 64.36}]
set rows [list \
    {u_row0 RM_IHPSG13_2P_256x32_c2_bm_bist} a $y_r MX \
    {u_row1 RM_IHPSG13_2P_256x32_c2_bm_bist} b $y_r MX \
    {u_list0 RM_IHPSG13_1P_256x64_c2_bm_bist} a $y_l R0 \
    {u_list1 RM_IHPSG13_1P_256x64_c2_bm_bist} b $y_l R0 \
    {u_gate0 RM_IHPSG13_1P_64x64_c2_bm_bist} a $y_g MX \
    {u_gate1 RM_IHPSG13_1P_64x64_c2_bm_bist} b $y_g MX \
    {u_bank4 RM_IHPSG13_1P_64x64_c2_bm_bist} a $y_t4 R0 \
    {u_bank5 RM_IHPSG13_1P_64x64_c2_bm_bist} b $y_t4 R0 \
    {u_bank2 RM_IHPSG13_1P_64x64_c2_bm_bist} a $y_t2 MX \
    {u_bank3 RM_IHPSG13_1P_64x64_c2_bm_bist} b $y_t2 MX \
    {u_bank0 RM_IHPSG13_1P_64x64_c2_bm_bist} a $y_t0 R0 \
    {u_bank1 RM_IHPSG13_1P_64x64_c2_bm_bist} b $y_t0 R0]

foreach {key column y orientation} $rows {
    lassign $key name master_name
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "$name\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name under $name, found [llength $found]"
    }
    set inst [lindex $found 0]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]

    # The narrower row macros sit against the street, which leaves their spare width to the west region and the east edge.
    if {$column eq "a"} {
        set x [expr {$column_a + $site_width * floor(($column_width - $width) / $site_width)}]
    } else {
        set x $column_b
    }
    set y [expr {$margin_y + $row_height * ceil($y / $row_height)}]
    if {$y + [[$inst getMaster] getHeight] / double($dbu) > $margin_y + $core_height} {
        set y [expr {$margin_y + $row_height * floor(($core_height - [[$inst getMaster] getHeight] / double($dbu)) / $row_height)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# MACRO LEGALITY
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { error "macro $name is not placed" }
    if {[$inst getOrient] ni {R0 MX}} { error "macro $name has orientation [$inst getOrient]" }
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { error "macro $name is off the manufacturing grid" }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
    lappend placed_macros $inst
}
if {[llength $placed_macros] != 12} { error "found [llength $placed_macros] macros, expected 12" }

# KEEP-OUTS
# Rows are cut 6 um around each macro, which also removes the rows between macro backs.
cut_rows -halo_width_x 6.0 -halo_width_y 6.0

# PINS
# West edge, south to north in the neighbor's order, LSB first. Each group spreads over its own third of the
# edge, beside the logic that serves it in the west region.
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

proc place_edge_pins {names edge layer low high} {
    global die_height
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2.0}]
    foreach name $names {
        if {$edge eq "west"} {
            set y [expr {0.42 * round($position / 0.42)}]
            place_pin -pin_name $name -layer $layer -location [list 0.5 $y] -pin_size {1.0 0.2} -force_to_die_boundary
        } else {
            set x [expr {0.48 * round($position / 0.48)}]
            place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.2 1.0} -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

# The DSP neighbour's order comes from the same script that prints it for the integration notes.
set west [split [string trim [exec python3 scripts/west_pin_order.py]] "\n"]
set map_first [lsearch -exact $west {map_data[0]}]
set track_first [lsearch -exact $west {trk_data[0]}]
set apb_pins [lrange $west 0 [expr {$map_first - 1}]]
set map_pins [lrange $west $map_first [expr {$track_first - 1}]]
set track_pins [lrange $west $track_first end]
set third [expr {$die_height / 3.0}]
place_edge_pins $apb_pins west Metal3 $margin_y $third
place_edge_pins $map_pins west Metal3 $third [expr {2 * $third}]
place_edge_pins $track_pins west Metal3 [expr {2 * $third}] [expr {$die_height - $margin_y}]

# North edge. The core clock and reset enter over the street, the alerts and test pins over the west region.
set street_middle [expr {$column_a + $column_width + $street / 2.0}]
place_edge_pins {clk rst_n} north Metal2 [expr {$street_middle - 10.0}] [expr {$street_middle + 10.0}]
set north_pins [concat alert_warn alert_crit [bits alert_track 6] test_mode scan_en [bits scan_in 8] [bits scan_out 8]]
place_edge_pins $north_pins north Metal2 [expr {$margin_x + 40.0}] [expr {$column_a - 40.0}]

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] has no pin" }
}

# SCAN
# Every flop becomes its mux-D twin here, before the grid and placement. Until the chains are stitched, each
# flop's scan enable follows scan_en and its scan input takes its own output, so that shift holds every flop.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

write_db $build/2_1_floorplan.odb
