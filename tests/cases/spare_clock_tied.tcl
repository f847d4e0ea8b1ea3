# A spare flop whose clock pin is tied low with its data pins, which leaves a register pin unclocked. The floorplan
# check must fail on it.
# expect: CLK is on no ungated clk_core net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [string match *__sdf* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        set low [[$inst findITerm D] getNet]
        $clock disconnect
        $clock connect $low
        break
    }
}
