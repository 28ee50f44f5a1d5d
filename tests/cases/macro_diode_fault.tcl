# Fault case of the SRAM pin diode check (flow/diodes.tcl): on the final database, which the check passes, the
# diodes on the net of u_bank2.u_macro/A_BIST_ADDR[5] are taken off it, and the check must then name that pin.
source flow/diodes.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set missing [check_macro_diodes]
if {$missing != 0} { error "the final database already has $missing SRAM pins without a diode" }
set pin [$block findITerm {u_bank2.u_macro/A_BIST_ADDR[5]}]
if {$pin eq "NULL"} { error "no pin u_bank2.u_macro/A_BIST_ADDR\[5\]" }
set taken 0
foreach iterm [[$pin getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    $iterm disconnect
    incr taken
}
puts "FAULT diodes taken off the net of u_bank2.u_macro/A_BIST_ADDR\[5\]: $taken"
set missing [check_macro_diodes]
if {$missing == 0} { error "the check passed a pin without a diode" }
puts "FAULT check found $missing pins without a diode"
