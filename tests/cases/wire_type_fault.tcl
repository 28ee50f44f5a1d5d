# Fault case of the wire checks of flow/routing.tcl, which the third ECO runs on every net that it holds FIXED:
# a net written again with a patch short, a patch too many, a patch moved, or a segment end lost must be caught.
source flow/routing.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FAULT_DIR)
file mkdir $out
write_def $out/wires.def
set rects [wire_rects $out/wires.def $dbu]
set name ""
foreach candidate [lsort [dict keys $rects]] {
    if {[llength [dict get $rects $candidate]] >= 2} { set name $candidate; break }
}
if {$name eq ""} { error "no net with two patches in $::env(ODB)" }
set net [$block findNet $name]
set good [dict get $rects $name]
puts "net $name, [llength $good] patches"

proc expect_error {what pattern script} {
    if {![catch {uplevel 1 $script} message]} { error "FAULT NOT SEEN: $what" }
    if {![string match $pattern $message]} { error "FAULT SEEN WITH ANOTHER MESSAGE: $what: $message" }
    puts "seen: $what: $message"
}
expect_error "a patch short" "*more patches than the DEF gives*" { set_wire_type $net FIXED [lrange $good 1 end] }
expect_error "a patch too many" "*fewer patches than the DEF gives*" { set_wire_type $net FIXED [concat $good [list {0 0 10 10}]] }

# A patch moved by 10 nm passes the shape comparison, which sees no patches; the DEF read-back names the net.
set moved [lreplace $good 0 0 [lmap value [lindex $good 0] { expr {$value + 10} }]]
set_wire_type $net FIXED $moved
write_def $out/wires_moved.def
set changed [changed_wire_rects $out/wires_moved.def $dbu [list [list $net $good]]]
if {$changed ne [list $name]} { error "FAULT NOT SEEN: a patch moved ($changed)" }
puts "seen: a patch moved: the read-back names $changed"

# The unchanged patches, written back, read back the same.
set_wire_type $net ROUTED $good
write_def $out/wires_back.def
set changed [changed_wire_rects $out/wires_back.def $dbu [list [list $net $good]]]
if {[llength $changed]} { error "the net's patches differ after writing them back: $changed" }

# Last, since the faulty encoding is written before the comparison stops it.
expect_error "a segment end lost" "*its shapes changed when written as FIXED*" { set_wire_type $net FIXED $good 1 }
puts "wire type fault case: 4 of 4 faults seen, and the net written back unchanged"
