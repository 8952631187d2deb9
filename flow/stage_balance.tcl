# Every setup path of the final design at the slow corner, one line a path,
# for scripts/check_stage_balance.py
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -scenes slow -format summary -group_path_count 1000000 \
  -endpoint_path_count 4 -unique_paths_to_endpoint > $::env(REPORTS_DIR)/6_final_paths.txt
