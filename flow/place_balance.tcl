# PRE_GLOBAL_PLACE_TCL and PRE_RESIZE_TCL: the FFT stage registers take the
# balance target of flow/balance.tcl, so that timing-driven global placement
# weights their nets and the placement-stage sizing of flow/place_repair.tcl
# sees their paths. Neither step writes an SDC, so the target ends with the
# step.
source $::env(FLOW_DIR)/balance.tcl
fdi::tighten_balance
