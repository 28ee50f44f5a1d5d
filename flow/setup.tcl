set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD)
set macros $::env(MACROS)
set_thread_count 4

# LIBERTY
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Settings that need a linked design, for every stage after loading it.
proc design_settings {} {
    # Clock gates come only from the RTL wrapper, and the tree builder and repair use no delay cells before hold repair.
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*
        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

    # WIRE ESTIMATES
    # Layer values from the OpenROAD flow's correlation on this kit, with the cut resistances of the technology
    # LEF (20 ohm a Via1 to Via4 cut), which sign-off's extraction uses too. The flow's 2 ohm made its own
    # extraction of route-3 read -0.51 ns where sign-off's read -0.81 ns. Placement's Steiner trees carried 17%
    # less wire capacitance than route-3's extraction (808 against 972 pF), so the placement value is raised
    # by 1.2 (runs/corr-1).
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1 -resistance 2.0E-2
    set_layer_rc -via Via2 -resistance 2.0E-2
    set_layer_rc -via Via3 -resistance 2.0E-2
    set_layer_rc -via Via4 -resistance 2.0E-2
    set_layer_rc -via TopVia1 -resistance 4.0E-3
    set_layer_rc -via TopVia2 -resistance 2.2E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.07686E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# The functional constraints hold test_mode and scan_en constant, and repair leaves a constant net alone. Both
# are released while slew, capacitance and fanout are repaired, since their nets still switch in test and
# stretch whenever the clock gates and scan flops that they reach move.
proc repair_electrical {} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 $test_ports
}

# Setup repair can string dozens of drive-1 rebuffer cells, one after another, on a side path and then fail on
# that path (4 ns of them on a filter path in a trial of runs/cts-2). Every rebuffer cell that drives or is
# driven by another one is removed after each setup repair. remove_buffers with no names strips every buffer,
# the clock tree too, so it runs only on a list that is not empty.
proc remove_buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "rebuffer*" [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set upstream [expr {$driver ne "NULL" && [string match "rebuffer*" [[$driver getInst] getName]]}]
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set downstream [expr {[llength $loads] == 1 && [string match "rebuffer*" [[[lindex $loads 0] getInst] getName]]}]
        if {$upstream || $downstream} { lappend names [$inst getName] }
    }
    # One call a cell: a single call for many cells crashed OpenROAD in GlobalRouter::removeNet inside an
    # incremental global route (route-12, route-14). An empty or unknown name would remove every buffer.
    set block [ord::get_db_block]
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} { remove_buffers $name }
    }
    puts "FLOW chained rebuffer cells removed: [llength $names]"
}

# SRAM clock pins get 0.07 ns more hold uncertainty than clk's 0.05 ns for the flow's hold repair. The low edge
# of each SRAM's clock lead window is its input hold slack at fast (doc/spec.rst), and route-6's ECO left
# u_bank0's inputs 14 ps short of it. A pin uncertainty replaces the clock's for both checks, so the setup
# value is clk's 0.22 ns again.
proc sram_hold_margin {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match "*CLK" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    set_clock_uncertainty -setup 0.22 [get_pins $pins]
    set_clock_uncertainty -hold 0.12 [get_pins $pins]
    puts "FLOW SRAM clock pins with the hold margin: [llength $pins]"
}

# A constraint whose object list is empty or an endpoint without a check stops the flow here, not at sign-off.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
    if {$unmatched} {
        error "$sdc: $unmatched names match nothing"
    }

    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set messages [utl::teeStringEnd]
    if {[string trim $messages] ne ""} {
        error "$sdc: check_setup is not clean"
    }
}
