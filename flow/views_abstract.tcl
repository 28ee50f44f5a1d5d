read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]
set views $::env(VIEWS)

# NETLISTS
# Cells without function are found by their LEF class: fill, antenna diodes, well taps, end caps and decap.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match "*decap*" [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
set counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} { dict incr counts $name }
}
puts "FLOW views physical cells: [join [lmap {name count} $counts { string cat $name " " $count }] {, }]"
write_verilog -remove_cells $physical $views/cta.v
write_verilog -include_pwr_gnd $views/cta_physical.v

# ABSTRACT
# The occupied layers are covered whole, and scripts/views_lef.py then opens each pin and checks the supply taps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/cta_abstract.lef
