set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)

# LIBERTY
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# DESIGN AND PARASITICS
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# Loads, drivers and clocks are the functional mode's, with the clock tree propagated.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

# POWER
report_power -digits 6
report_power -format json -digits 9 > $::env(JSON)
