read_db $::env(ODB)
set block [ord::get_db_block]

# Chains 0 and 1 from the chain file
set from 0
set to 1
array set members {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    # Names keep their escapes, as findInst wants them, so the line is not read as a Tcl list.
    if {![regexp {^(\d+) \d+ (\S+)$} $line -> number name]} { error "chain file line not understood: $line" }
    lappend members($number) $name
}
close $file

proc flop {chain position} {
    global members
    set inst [[ord::get_db_block] findInst [lindex $members($chain) $position]]
    if {$inst eq "NULL"} { error "chain $chain position $position not in the database" }
    return $inst
}

proc direct {chain position} {
    expr {[[[flop $chain $position] findITerm Q] getNet] eq [[[flop $chain [expr {$position + 1}]] findITerm SCD] getNet]}
}

# A flop wired straight to both neighbours, and a straight link in the other chain, so that the rewired
# chains stay whole and only their lengths change.
set moved -1
for {set position [expr {[llength $members($from)] / 2}]} {$position < [llength $members($from)] - 1} {incr position} {
    if {[string match "*stage*" [lindex $members($from) $position]]} continue
    if {[direct $from [expr {$position - 1}]] && [direct $from $position]} {
        set moved $position
        break
    }
}
set after -1
for {set position [expr {[llength $members($to)] / 2}]} {$position < [llength $members($to)] - 1} {incr position} {
    if {[direct $to $position]} {
        set after $position
        break
    }
}
if {$moved < 0 || $after < 0} { error "no directly linked flops in chains $from and $to" }

# Take the flop out of its chain
set flop [flop $from $moved]
set previous_net [[[flop $from [expr {$moved - 1}]] findITerm Q] getNet]
set next_input [[flop $from [expr {$moved + 1}]] findITerm SCD]
$next_input disconnect
$next_input connect $previous_net

# Put it into the other chain
set input [$flop findITerm SCD]
$input disconnect
$input connect [[[flop $to $after] findITerm Q] getNet]
set following_input [[flop $to [expr {$after + 1}]] findITerm SCD]
$following_input disconnect
$following_input connect [[$flop findITerm Q] getNet]
puts "FAULT chain $from position $moved [$flop getName] moved into chain $to after position $after,\
lengths [expr {[llength $members($from)] - 1}] and [expr {[llength $members($to)] + 1}]"

write_db $::env(FAULT_ODB)
