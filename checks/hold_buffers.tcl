proc fail {message} {
  puts "HOLD_BUFFERS FAIL $message"
  exit 1
}

# INPUTS
foreach name {CHECK_DEF HOLD_LOGS MACRO_MASTERS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(HOLD_LOGS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# LIMITS
set area_limit_pct 8.0
# Hold repair names its buffers with this prefix. Delay cells count whatever their name, because
# synthesis never uses them and the layout places them only to mend hold.
set hold_prefix hold
set delay_cells {sg13g2_dlygate*}
# Spare cells stand unused for later fixes, their delay cells too, and are no hold buffers.
set spare_prefix spare_

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The layout was made with the flow platform's copy of the technology and cell LEF, whose generated via
# rules the DEF names.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $::env(MACRO_MASTERS) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  fail "$::env(CHECK_DEF) not read: $message"
}

# HOLD REPAIR
# The logs of the stages that repair hold say how many buffers each repair inserted.
set inserted 0
set repairs 0
foreach path $::env(HOLD_LOGS) {
  set log [open $path]
  foreach line [split [read $log] "\n"] {
    if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
      incr inserted $count
      incr repairs
    }
  }
  close $log
}
puts "HOLD_BUFFERS $repairs hold repairs in [llength $::env(HOLD_LOGS)] logs inserted $inserted buffers"

# AREAS
# Standard cells are every core cell but fill, decap and taps.
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_count 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_count
    continue
  }
  set named [string match $hold_prefix* [$inst getName]]
  set delay 0
  foreach pattern $delay_cells {
    if {[string match $pattern $master_name]} {
      set delay 1
    }
  }
  if {!$named && !$delay} {
    continue
  }
  set library_cell [get_lib_cells -quiet */$master_name]
  if {$library_cell eq "" || ![get_property $library_cell is_buffer]} {
    fail "[$inst getName] is named as a hold buffer but is a $master_name"
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  dict incr masters $master_name
}
if {$cell_area <= 0.0} {
  fail "no standard cell in $::env(CHECK_DEF)"
}
if {$inserted > 0 && $hold_count == 0} {
  fail "hold repair inserted $inserted buffers, but none is recognised in $::env(CHECK_DEF)"
}

# VERDICT
set share [expr {100.0 * $hold_area / $cell_area}]
dict for {master_name count} $masters {
  puts "HOLD_BUFFERS $count x $master_name"
}
puts "HOLD_BUFFERS $spare_count spare cells left out"
puts [format "HOLD_BUFFERS %d hold buffers, %.1f um2 of %.1f um2 of standard cells, %.2f%% (limit %.1f%%)" \
      $hold_count $hold_area $cell_area $share $area_limit_pct]
if {$share > $area_limit_pct} {
  puts [format "HOLD_BUFFERS FAIL %.2f%% of the standard-cell area is hold buffers, over %.1f%%" $share \
        $area_limit_pct]
  exit 1
}
puts "HOLD_BUFFERS PASS"
exit 0
