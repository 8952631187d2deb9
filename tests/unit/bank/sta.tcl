# UNIT TIMING
set top $::env(UNIT_TOP)
set build $::env(UNIT_BUILD)

foreach library [lsort [glob $build/lib/*.lib]] {
  read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_verilog $build/${top}.v
link_design $top
source tests/unit/bank/unit.sdc

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
