# SIZED FLOORPLAN
write_db $::env(RESULTS_DIR)/2_1_floorplan_sized.odb

# SCAN FLOPS
# Every DFFHQNx* becomes the SDFHx* of the same drive and flavour. Both have
# only QN, so the functional value at QN is unchanged. scan_replace does not
# serve ASAP7, so the swap is done here in the database. Until the chains are
# stitched, each SI is tied to its own QN, which adds no cell and no wire.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "no scan_en net to drive the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 931 "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_qn]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  $scan setDoNotTouch $dont_touch
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
    utl::warn FLW 932 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
utl::info FLW 933 "$swapped flops swapped for scan flops, $left left without a twin"
