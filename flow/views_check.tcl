set views $::env(VIEWS)
set corner $::env(CORNER)
set failures 0
proc fail {message} {
    puts "VIEWS FAIL $::corner $message"
    incr ::failures
}

# VIEWS
set lef $views/cta.lef
set liberty $views/cta_$corner.lib
set arrival_file $views/cta_${corner}_clock_arrival.txt
foreach file [list $lef $liberty $arrival_file $::env(BUDGETS)] {
    if {![file readable $file]} {
        puts "VIEWS FAIL $corner missing $file"
        exit 1
    }
}

# LEF
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
read_lef $kit_lef/sg13g2_tech.lef
read_lef $kit_lef/sg13g2_stdcell.lef
read_lef $lef
set master [[ord::get_db] findMaster cta]
if {$master eq "NULL"} {
    puts "VIEWS FAIL $corner $lef defines no cta"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set lef_pins {}
set sides {}
set supply {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [[$box getTechLayer] getName] }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply [$mterm getName] $shapes
        continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    dict incr sides [lindex $shapes 0]
}
set obstructions {}
foreach box [$master getObstructions] { dict incr obstructions [[$box getTechLayer] getName] }
puts [format "VIEWS %s LEF cta: %.2f x %.2f um, %d signal pins (%s)" $corner $width $height [dict size $lef_pins] \
    [join [lmap {layer count} $sides { string cat "$count on $layer" }] ", "]]
dict for {net shapes} $supply {
    puts "VIEWS $corner LEF $net: [llength $shapes] shapes on [lsort -unique $shapes]"
}
puts "VIEWS $corner LEF obstructions: [join [lmap {layer count} $obstructions { string cat "$layer $count" }] {, }]"
if {[dict exists $obstructions TopMetal2] || [lsearch [concat {*}[dict values $supply]] TopMetal2] >= 0} {
    fail "the LEF draws on TopMetal2, which belongs to the chip"
}

# LIBERTY
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $liberty
set cell [lindex [get_lib_cells -quiet cta_$corner/cta] 0]
if {$cell eq ""} {
    puts "VIEWS FAIL $corner $liberty holds no cta in a library cta_$corner"
    exit 1
}
set liberty_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            set member [$members next]
            dict set liberty_pins [get_name $member] [sta::liberty_port_direction $member]
        }
        $members finish
    } else {
        dict set liberty_pins [get_name $port] [sta::liberty_port_direction $port]
    }
}
$ports finish
foreach net [dict keys $supply] { dict unset liberty_pins $net }
dict for {name direction} $lef_pins {
    if {![dict exists $liberty_pins $name]} {
        fail "$name is in the LEF and not in the Liberty"
    } elseif {[dict get $liberty_pins $name] ne $direction} {
        fail "$name is $direction in the LEF and [dict get $liberty_pins $name] in the Liberty"
    }
}
dict for {name direction} $liberty_pins {
    if {![dict exists $lef_pins $name]} { fail "$name is in the Liberty and not in the LEF" }
}

# TOP
read_verilog $::env(TOP_VERILOG)
link_design views_top
set roles {}
set clock_of {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_cta]]] {
    set role [$edge role]
    dict incr roles $role
    set from [get_name [get_property $edge from_pin]]
    set to [get_name [get_property $edge to_pin]]
    if {$role in {setup hold {Reg Clk to Q}}} { dict set clock_of $to $from }
}
puts "VIEWS $corner Liberty cta_$corner: [dict size $liberty_pins] signal pins, [join [lmap {role count} $roles { string cat "$count $role" }] {, }] arcs"
puts "VIEWS $corner top views_top: [llength [get_cells *]] instance, [llength [get_ports *]] ports, linked to the LEF master and the Liberty cell"

# CLOCKS
# The budgets count from the mean clock arrival at the block's registers, so the outside register is taken to
# be clocked that much after the clk pin of cta.
source $::env(BUDGETS)
set arrival_text [open $arrival_file]
set arrival {}
foreach line [split [read $arrival_text] "\n"] {
    if {[regexp {^(\S+) ([-0-9.]+) } $line -> clock mean]} { dict set arrival $clock $mean }
}
close $arrival_text
foreach clock $budget_clocks {
    lassign $clock name period hold setup
    if {![dict exists $arrival $name]} {
        puts "VIEWS FAIL $corner $arrival_file gives no arrival of $name"
        exit 1
    }
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold $hold [get_clocks $name]
}
set_propagated_clock [all_clocks]
puts "VIEWS $corner clock arrival at the registers: [join [lmap {clock time} $arrival { string cat "$clock $time ns" }] {, }]"

# The specification's OCV, which the model leaves out.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# For each key the first entry of the limits that matches a port binds.
proc binding {port column} {
    foreach entry $::budget_ports {
        foreach pattern [lindex $entry 0] {
            if {[string match $pattern $port] && [lindex $entry $column] ne "-"} { return [list $pattern $entry] }
        }
    }
    return {}
}

set groups {}
set unbudgeted {}
foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    lassign [binding $name 5] pattern entry
    if {$entry ne ""} {
        set driver [lindex $entry 5]
        set load [expr {[lindex $entry 6] / 1000.0}]
        if {$direction eq "input"} { set_driving_cell -lib_cell $driver $port } else { set_load $load $port }
    }
    if {[dict exists $arrival $name]} continue
    lassign [binding $name [expr {$direction eq "input" ? 1 : 3}]] pattern entry
    if {$entry eq ""} {
        lappend unbudgeted $name
        continue
    }
    if {![dict exists $clock_of $name]} {
        if {$direction eq "input" && $name in $unread_inputs} {
            dict lappend groups [lindex $entry 0] [list $name unread]
        } else {
            fail "$name has a budget and no arc in the Liberty"
        }
        continue
    }
    set clock [dict get $clock_of $name]
    set outside [dict get $arrival $clock]
    if {$direction eq "input"} {
        lassign [lrange $entry 1 2] early late
        set_input_delay -clock $clock -max [expr {$late + $outside}] $port
        set_input_delay -clock $clock -min [expr {$early + $outside}] $port
    } else {
        lassign [lrange $entry 3 4] early late
        set_output_delay -clock $clock -max [expr {$late - $outside}] $port
        set_output_delay -clock $clock -min [expr {$early - $outside}] $port
    }
    dict lappend groups [lindex $entry 0] [list $name $direction $clock $early $late]
}

# SLACK
proc worst {side port direction} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1] { lappend slacks [$end slack] }
    if {![llength $slacks]} { return "" }
    return [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}

dict for {patterns ports} $groups {
    set unread 0
    set timed 0
    set budgets {}
    set worst {setup {} hold {}}
    foreach port $ports {
        lassign $port name direction clock early late
        if {$direction eq "unread"} {
            incr unread
            continue
        }
        incr timed
        dict set budgets "$direction $clock $late ns" 1
        foreach side {max min} check {setup hold} {
            set slack [worst $side [get_ports $name] $direction]
            if {$slack eq ""} {
                fail "$name has no $check path"
                continue
            }
            if {$slack < 0} { fail [format "%s %s slack %.3f ns against its budget" $name $check $slack] }
            if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack $name]
            }
        }
    }
    set line [format "VIEWS %s ports %s: %d timed (%s)" $corner [join $patterns " "] $timed [join [dict keys $budgets] ", "]]
    foreach check {setup hold} {
        if {[dict get $worst $check] ne ""} {
            append line [format ", %s worst %.3f ns at %s" $check {*}[dict get $worst $check]]
        }
    }
    if {$unread} { append line ", $unread unread inputs without an arc" }
    puts $line
}
puts "VIEWS $corner ports without a budget in the limits: [join $unbudgeted { }]"

if {$failures} {
    puts "VIEWS FAIL $corner: $failures problems"
    exit 1
}
puts "VIEWS PASS $corner"
