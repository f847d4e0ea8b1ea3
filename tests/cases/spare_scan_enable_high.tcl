# A spare flop whose scan enable is tied high with its reset, so that it takes its scan data pin in every cycle.
# The floorplan check must fail on it.
# expect: SCE is not tied low
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && [string match *__sdf* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SCE]
        set high [[$inst findITerm RESET_B] getNet]
        $enable disconnect
        $enable connect $high
        break
    }
}
