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

# RESET BYPASS
# In scan mode every domain reset comes straight from its pin, so that the tester controls it. The mux
# is added here with the scan flops because synthesis takes a reset behind logic for an untimed clear
# and then turns no enable behind it into a clock gate.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set bypassed 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_clock_reset\.u_\w+_reset\w*)\.second_stage} [$inst getName] -> prefix]} continue
  set stage_net [[$inst findITerm Q] getNet]
  set raw_net [[$inst findITerm RESET_B] getNet]
  set reset_net [odb::dbNet_create $block $prefix.reset_n]
  if {$reset_net eq "NULL"} {
    error "net $prefix.reset_n exists already"
  }
  foreach iterm [$stage_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm connect $reset_net
    }
  }
  foreach bterm [$stage_net getBTerms] {
    error "$prefix.second_stage drives port [$bterm getName]"
  }
  set bypass [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] $prefix.scan_bypass]
  [$bypass findITerm A0] connect $stage_net
  [$bypass findITerm A1] connect $raw_net
  [$bypass findITerm S] connect $scan_mode_net
  [$bypass findITerm X] connect $reset_net
  incr bypassed
}
if {$bypassed != 9} {
  error "$bypassed reset synchronizers found, 9 expected"
}
puts "SCAN $bypassed reset bypasses added"

report_design_area
write_db $results/scan_swap.odb
write_def $results/scan_swap.def
