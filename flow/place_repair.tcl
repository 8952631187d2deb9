# POST_RESIZE_TCL: one setup repair at placement against the balance target
# (flow/place_balance.tcl set it for this step), before detailed placement
# legalises the cells that it sized or added.
report_tns -digits 1
repair_timing -setup -verbose
report_tns -digits 1
fdi::release_balance
report_tns -digits 1
