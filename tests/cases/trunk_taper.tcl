# Drawn cases for the trunk check's taper test (scripts/trunk_taper.tcl), in database units (1 nm). The first
# is the stub of runs/eco-4 trial F: a 0.2 um Metal2 piece from the input of clkload125 (sg13g2_buf_8) up to
# the output of clkbuf_7_61__f_u_track.datapath_clk (sg13g2_buf_16), both pins grown by the check's 2.32 um in
# x and 2.20 um in y. The others must fail: the same stub with one pin only, a longer stub to a pin whose
# region leaves a gap of 0.135 um, and a stub that leaves the regions across its width.
source [file join [file dirname [info script]] .. .. scripts trunk_taper.tcl]
proc grown {x_min y_min x_max y_max} { list [expr {$x_min - 2320}] [expr {$y_min - 2200}] [expr {$x_max + 2320}] [expr {$y_max + 2200}] }
set load_pin [grown 1036890 1222440 1037830 1222805]
set drive_pin [grown 1037090 1225340 1044490 1227890]
set far_pin [grown 1037090 1227340 1044490 1229890]
set cases [list \
    "stub between two pins"          {1037180 1222520 1037380 1225660} [list $load_pin $drive_pin] 1 \
    "stub with one pin"              {1037180 1222520 1037380 1225660} [list $load_pin] 0 \
    "stub across a gap"              {1037180 1222520 1037380 1227660} [list $load_pin $far_pin] 0 \
    "stub outside across its width"  {1034400 1222520 1034600 1225660} [list $load_pin $drive_pin] 0 \
]
set wrong 0
foreach {name box pins expected} $cases {
    set got [near_pin $box $pins]
    puts "trunk_taper: $name: [expr {$got ? "passes" : "fails"}] (expected [expr {$expected ? "passes" : "fails"}])"
    if {$got != $expected} { incr wrong }
}
if {$wrong} { puts "trunk_taper: $wrong cases wrong"; exit 1 }
puts "trunk_taper: all cases as expected"
