# Fault case of the router's checker run of flow/routing.tcl, which the third ECO runs after each route: one
# net of the final database gets a Metal2 segment laid over a Metal2 segment of another net, and the checker,
# run on the written database in a session of its own, must report a short between the two.
source flow/routing.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(FAULT_DIR)
file mkdir $out
set metal2 [[[ord::get_db] getTech] findLayer Metal2]

# The victim: the first signal net, by name, with a straight Metal2 segment over 2 um long.
proc metal2_segment {net} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} continue
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            if {max($dx, $dy) < 2000} continue
            if {$dx > $dy} {
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                return [list [expr {[$shape xMin] + $dy / 2}] $y [expr {[$shape xMax] - $dy / 2}] $y]
            }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            return [list $x [expr {[$shape yMin] + $dx / 2}] $x [expr {[$shape yMax] - $dx / 2}]]
        }
    }
    return {}
}
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    lappend signal_nets [list [$net getName] $net]
}
set signal_nets [lsort -index 0 $signal_nets]
set victim ""
foreach row $signal_nets {
    set segment [metal2_segment [lindex $row 1]]
    if {[llength $segment]} { set victim [lindex $row 1]; break }
}
if {$victim eq ""} { error "no signal net with a Metal2 segment in $::env(ODB)" }
# The aggressor: the next signal net by name.
set aggressor [lindex $signal_nets [expr {[lsearch -index 0 -exact $signal_nets [$victim getName]] + 1}] 1]
lassign $segment x1 y1 x2 y2
set encoder [odb::dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath $metal2 ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y2
$encoder end
puts "fault: net [$aggressor getName] gets a Metal2 segment over that of net [$victim getName] from ($x1, $y1) to ($x2, $y2)"

set seen 0
foreach marker [checker_markers [fresh_checker $out]] {
    set nets [lindex $marker 0]
    if {[$victim getName] in $nets && [$aggressor getName] in $nets} { set seen 1 }
}
if {!$seen} { error "FAULT NOT SEEN: the checker reports no violation between [$aggressor getName] and [$victim getName]" }
puts "checker fault case: the short between [$aggressor getName] and [$victim getName] is seen"
