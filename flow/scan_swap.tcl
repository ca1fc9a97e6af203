set input $::env(FLOW_DIR)/floorplan.odb
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop is rebuilt under its own name as the scan flop with the same pins, keeping its nets and
# its channel region. SCD and SCE stay open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_swap $plain]} continue
  set name [$inst getName]
  set region [$inst getRegion]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $plain]] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  incr swapped
}
puts "SCAN $swapped flops swapped"

report_design_area
write_db $results/scan_swap.odb
write_def $results/scan_swap.def
