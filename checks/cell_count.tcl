proc fail {message} {
  puts "CELL_COUNT FAIL $message"
  exit 1
}

# INPUTS
foreach name {CHECK_DEF MACRO_MASTERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CHECK_DEF)]} {
  fail "cannot read $::env(CHECK_DEF)"
}

# LIMITS
# The 133 MHz grade may place 10% more standard cells, and 10% more of their area, than release 1.2
# (39,504 cells, 814,377 um2, run closing-3).
set count_limit 43450
set area_limit 895800.0

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::env(MACRO_MASTERS) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  fail "$::env(CHECK_DEF) not read: $message"
}

# STANDARD CELLS
# Every core cell but fill, decap and taps, as the hold-buffer check counts them. The kit classes its
# decap cells (sg13g2_decap_*) as spacers, like fill. Spare cells count, and are also given apart.
set count 0
set area 0.0
set spares 0
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr count
  set area [expr {$area + $cell_area}]
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $cell_area}]
  }
}
if {$count == 0} {
  fail "no standard cell in $::env(CHECK_DEF)"
}

# VERDICT
puts [format "CELL_COUNT %d standard cells (limit %d), %.0f um2 (limit %.0f um2)" $count $count_limit $area $area_limit]
puts [format "CELL_COUNT of which %d spare cells, %.0f um2" $spares $spare_area]
set status 0
if {$count > $count_limit} {
  puts "CELL_COUNT FAIL $count standard cells, over $count_limit"
  set status 1
}
if {$area > $area_limit} {
  puts [format "CELL_COUNT FAIL %.0f um2 of standard cells, over %.0f um2" $area $area_limit]
  set status 1
}
if {$status} {
  exit 1
}
puts "CELL_COUNT PASS"
exit 0
