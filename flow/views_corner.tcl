set build $::env(BUILD)
set views $::env(VIEWS)
set corner $::env(CORNER)

# LIBERTY
# Sign-off reads the flow platform's standard-cell Liberty, whose pin capacitances differ slightly from the kit's,
# so the views read the same.
set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}

# DESIGN
read_db $build/6_final.odb
read_spef $views/cta_$corner.spef
set ::clock_tree_built 1
