# expect: ^handoff_readback: netlist: FAIL, module muscatine_bhs4*, not muscatine_bhs
# view: .v
# the netlist's module under the other level's name, as when the views of the two levels are mixed up
/^module muscatine_bhs4 (/{
s//module muscatine_bhs (/
b
}
s/^module muscatine_bhs (/module muscatine_bhs4 (/
