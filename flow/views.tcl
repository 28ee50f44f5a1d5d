# One corner is loaded a session, since with several loaded the fast view takes the slow clock-to-output and
# would hide hold misses at the chip level.
source flow/views_corner.tcl

# CONSTRAINTS
# write_timing_model counts the ports' driving cell into every arc, and the chip drives them with its own cells,
# so the model is written from the functional SDC without its set_driving_cell.
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
    error "$::env(SDC_FUNC) should hold exactly one set_driving_cell"
}
set model_sdc $::env(VIEWS_WORK)/cta_func_model.sdc
file mkdir [file dirname $model_sdc]
set target [open $model_sdc w]
puts $target [join $kept "\n"]
close $target
read_sdc $model_sdc

# CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers, which the model does not carry, so it is
# written beside it for the chip's tree and for the reading check.
set arrival [open $views/cta_${corner}_clock_arrival.txt w]
puts $arrival "# clock, mean, earliest and latest arrival at the register clock pins in ns, $corner corner"
foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins
    set times {}
    dict for {pin corners} $pins { lappend times [expr {[lindex $corners 1] * 1e9}] }
    set mean [mean_clock_arrival $clock]
    set line [format "%s %.4f %.4f %.4f" $clock $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $arrival $line
    puts "FLOW views $corner clock arrival $line ([llength $times] registers)"
}
close $arrival

write_timing_model -library_name cta_$corner $views/cta_$corner.lib
puts "FLOW views $corner Liberty written"
