# SRAM clocks one stage earlier

# The read path (clock to A_DOUT, then a register) binds, and on the routed
# tree each SRAM is clocked as late as its capture registers or later. The
# SRAM clocks may lead inside the slice's skew budget, so each SRAM's clock
# pins move to the net that feeds their leaf buffer, which then drives
# nothing and goes.
global_route -start_incremental

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}

foreach inst $srams {
    set leaf_net [[$inst findITerm A_CLK] getNet]
    set leaf_buffer [[$leaf_net getFirstOutput] getInst]
    set upper_net [[$leaf_buffer findITerm A] getNet]
    foreach pin {A_CLK A_BIST_CLK} {
        set clock_pin [$inst findITerm $pin]
        if {[$clock_pin getNet] eq $leaf_net} {
            $clock_pin disconnect
            $clock_pin connect $upper_net
        }
    }
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $leaf_buffer
        odb::dbNet_destroy $leaf_net
    }

    # The upper buffer was sized for one leaf buffer, and an SRAM clock pin
    # behind a weak one came 0.28 ns late with 0.3 ns of slew, which costs
    # the read path as much again, so it is raised to the 8x size.
    set driver [[$upper_net getFirstOutput] getInst]
    if {[regexp {^(sg13g2_(buf|inv))_(\d+)$} [[$driver getMaster] getName] -> family kind size] && $size < 8} {
        $driver swapMaster [[ord::get_db] findMaster ${family}_8]
    }
    utl::info FLW 940 "[$inst getName] clocked from [$upper_net getName] by [[$driver getMaster] getName],\
        [expr {[llength [$upper_net getITerms]] - 1}] loads"
}

detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64
