# Recovery at slow and removal at fast on each clear pin that the ECO table's reset rows move, and the
# latest arrivals of each tree's clear pins after its synchronizer, on a patched netlist and its SPEF
proc fail {message} {
  puts "LOADS FAIL $message"
  exit 1
}
foreach name {LOADS_DIR LOADS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set folder $::env(LOADS_DIR)

# DESIGN
source flow/settings.tcl
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
}
read_verilog $folder/fill.v
link_design abelia_gdc
set ::clock_tree_built 1
set_mode func
foreach corner {slow fast} {
  define_scene func_$corner -mode func -liberty $liberty($corner)
  read_spef -corner func_$corner $folder/fill_$corner.spef
}
read_sdc -mode func $constraints(func)

# MOVED CLEAR PINS
# The end report gives required time, arrival and slack on one line. A path object of a single pin
# crashed this timer with two scenes read, so the report is parsed instead.
proc end_slack {pin scene delay} {
  sta::redirect_string_begin
  report_checks -to $pin -scenes $scene -path_delay $delay -format end -digits 3
  set report [sta::redirect_string_end]
  set name [get_full_name $pin]
  foreach line [split $report \n] {
    if {[string first "$name " $line] == 0 && [regexp {(-?[\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      return $slack
    }
  }
  fail "no $delay check at $name in $scene"
}

set file [open $::env(LOADS_TABLE)]
set inside 0
set moved {}
foreach line [split [read $file] \n] {
  if {[string match "# SPARE FLOP RESETS*" $line]} {
    set inside 1
    continue
  }
  if {!$inside || [string trim $line] eq ""} continue
  lassign [regexp -all -inline {\S+} $line] instance kind group pin before after
  if {$pin ne "RESET_B"} continue
  set object [get_pins -quiet [string map {[ \\[ ] \\]} $instance]/RESET_B]
  if {$object eq ""} {
    fail "no pin $instance/RESET_B"
  }
  lappend moved $object
  puts [format "LOADS %-55s %-16s recovery slow %.3f ns, removal fast %.3f ns" $instance $after \
        [end_slack $object func_slow max] [end_slack $object func_fast min]]
}
close $file
if {![llength $moved]} {
  fail "no reset rows in $::env(LOADS_TABLE)"
}

# LATEST CLEAR PINS
set clears [get_pins -hierarchical */RESET_B]
set arrivals [dict create]
foreach end [find_timing_paths -to $clears -scenes func_slow -path_delay max -group_path_count 100000 \
             -endpoint_path_count 1] {
  set start {}
  foreach point [get_property $end points] {
    if {[regexp {^u_clock_reset\.u_(\w+)\.second_stage.*/Q$} [get_full_name [$point pin]] -> tag]} {
      set start [$point arrival]
    }
  }
  if {$start eq {}} continue
  set at [[lindex [get_property $end points] end] arrival]
  dict lappend arrivals $tag [list [sta::time_sta_ui [expr {$at - $start}]] [get_full_name [$end pin]]]
}
dict for {tag rows} $arrivals {
  set rows [lsort -real -decreasing -index 0 $rows]
  set spare [lsearch -inline -index 1 $rows spare_*]
  set other [lsearch -inline -not -index 1 $rows spare_*]
  puts [format "LOADS %s latest %.3f ns at %s, latest spare %s, latest other %.3f ns at %s" $tag {*}[lindex $rows 0] \
        [expr {$spare eq {} ? "none" : [format "%.3f ns at %s" {*}$spare]}] {*}$other]
}
