yosys -import
package require json

set build $::env(BUILD)
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps [expr {round($::env(CLOCK_PERIOD) * 1000)}]

# CELL AND MACRO VIEWS
read_liberty -lib $cell_lib
foreach macro $::env(MACROS) {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
set includes {}
foreach dir [dict get $design inc] { lappend includes -I $dir }
# Assertions are for simulation only.
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# REGISTER ARRAYS
# Unpacked register arrays are mapped to flops before memory_dff and opt_mem_widen can merge their words, so
# that each flop keeps its word name (power_q[k]), as the equivalence check with the RTL reads it.
memory_collect
memory_map

# GENERIC SYNTHESIS
synth -top $top -run :fine
opt -full
# Adders take a Han-Carlson carry tree. The default ripple carry was the longest path of the filter.
synth -top $top -run fine:check -extra-map +/choices/han-carlson.v

# Flip-flops take the name of the register they implement, so that scan and equivalence see RTL names.
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
# The q-only flop has no scan twin of the planned type, so every register maps to sg13g2_dfrbp_1.
set dont_use {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
    sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8 sg13g2_antennanp sg13g2_buf_16 sg13g2_inv_16}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# Delay-oriented mapping with ABC's structural choices. On this design the area script placed about 0.9 ns
# slower for 8% fewer cells. Buffering is left to the placer's repair, so the script has no buffer step.
setundef -zero
abc -liberty $cell_lib {*}$dont_use_args -constr $build/abc.constr -D $period_ps \
    -script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;topo;stime,-c;upsize,-c;dnsize,-c"
opt_clean -purge

# UNIT REPORT
# Cells of each unit, its submodules aside, summed over its instances, with and without buffers.
tee -q -o $build/synth_stat.json stat -json -liberty $cell_lib
tee -q -o $build/synth_stat.txt stat -liberty $cell_lib
set units {}
dict for {module figures} [dict get [json::json2dict [read [open $build/synth_stat.json]]] modules] {
    set unit [lindex [split [string trimleft $module "\\"] "$"] 0]
    set cells 0
    set buffers 0
    dict for {type count} [dict get $figures num_cells_by_type] {
        if {![string match "sg13g2_*" $type]} continue
        incr cells $count
        if {[string match "sg13g2_buf_*" $type]} { incr buffers $count }
    }
    dict incr units $unit,instances
    dict incr units $unit,cells $cells
    dict incr units $unit,buffers $buffers
}
set report [open $build/synth_units.txt w]
puts $report [format "%-22s %9s %9s %16s" unit instances cells "without buffers"]
set total 0
set total_unbuffered 0
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]] {
    set cells [dict get $units $unit,cells]
    set unbuffered [expr {$cells - [dict get $units $unit,buffers]}]
    puts $report [format "%-22s %9d %9d %16d" $unit [dict get $units $unit,instances] $cells $unbuffered]
    incr total $cells
    incr total_unbuffered $unbuffered
}
puts $report [format "%-22s %9s %9d %16d" total "" $total $total_unbuffered]
close $report

# NETLIST
# Cells take public names before flattening, so that each keeps its unit's instance path.
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
