# Stages from the clock tree on: repair may also swap to the Vt flavours in REPAIR_VT

lappend vt_list {*}$::env(REPAIR_VT)
