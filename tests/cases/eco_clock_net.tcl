# A revision mapping that would put a spare buffer's input on a clock leaf
# net: the change's routing session must refuse it.
source eco/revision.tcl
lappend revision(select) {spare_1_4_BUFx2 A clknet_leaf_1__08580_}
