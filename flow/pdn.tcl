source $::env(FLOW_DIR)/setup.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A speed grade can ask for denser M5 straps (PDN_M5_PITCH)
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] ? $::env(PDN_M5_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3

# M6 straps stop below the SRAM band, so that M6 over the SRAMs is left to
# the pass-through bus.
lassign [fdi::core_box] core_x0 core_y0 core_x1 core_y1
set band [fdi::band]
set m6_pitch 5.4
set m6_offset 0.513
set m6_top [expr {[dict get $band sram_y] - 1.0 - $core_y0}]
set m6_count [expr {int(floor(($m6_top - $m6_offset - 0.672) / $m6_pitch)) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $m6_offset -number_of_straps $m6_count

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches keep the stacked V6 and V7 arrays and the V8 arrays at the
# deck's cut spacing, which the default arrays break. A stack from M5 to M8
# leaves an M6 and M7 pad as tall as its via array, and across a full M8
# strap that is 1.54 um against the 0.64 um that M6.W.2 allows, so the
# arrays are cut to six rows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps over each macro reach its M4 supply rails. They are fed from the
# M8 straps, which cross every macro at most 10.8 um apart for each net.
define_pdn_grid -name sram -macro -cells $fdi::sram_master -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
