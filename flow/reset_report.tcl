proc fail {message} {
  puts "RESET FAIL $message"
  exit 1
}

# INPUTS
foreach name {RESET_FLOW_DIR RESET_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set folder $::env(RESET_FLOW_DIR)
set mode $::env(RESET_MODE)
if {$mode ni {func shift}} {
  fail "RESET_MODE is $mode, not func or shift"
}
set inputs [dict create netlist $folder/fill.v slow $folder/fill_slow.spef fast $folder/fill_fast.spef]
dict for {kind path} $inputs {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set paths_report [expr {[info exists ::env(RESET_PATHS)] ? $::env(RESET_PATHS) : ""}]

# DESIGN
# One mode at both corners, with the routed wires of each corner as the fill stage writes them. The
# constraints come last, since their port budgets count from the mean clock arrival on those wires, and
# one session holds one mode, as in sign-off, because a port takes a reference pin in one mode only.
source flow/settings.tcl
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
}
read_verilog [dict get $inputs netlist]
link_design abelia_gdc
set ::clock_tree_built 1
set_mode $mode
set scenes {}
foreach corner {slow fast} {
  define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
  read_spef -corner ${mode}_$corner [dict get $inputs $corner]
  lappend scenes ${mode}_$corner
}
read_sdc -mode $mode $constraints($mode)
if {!$sta_recovery_removal_checks_enabled} {
  fail "the timer's recovery and removal checks are off"
}

proc ns {seconds} {
  sta::time_sta_ui $seconds
}

# Worst slew at the pin in one scene, rising and falling.
proc pin_slew {pin scene} {
  set worst {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [sta::find_scene $scene] max 0 4]
      if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin] in $scene: $slew"
      }
      if {$worst eq {} || $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# TREES
# A tree starts at the bypass mux behind the synchronizer's second stage, which hold repair may have
# parted from it by buffers, and runs through buffers, inverters and delay cells. Every other input that
# it reaches is a sink.
set stages [lsort [lmap cell [get_cells {u_clock_reset.u_*_reset*.second_stage*}] {get_full_name $cell}]]
if {[llength $stages] != 9} {
  fail "[llength $stages] reset synchronizers found, 9 expected"
}
set trees {}
foreach stage $stages {
  regexp {^u_clock_reset\.u_(\w+)\.second_stage} $stage -> tag
  set output [get_pins $stage/Q]
  set roots {}
  set queue [list [get_nets -of_objects $output]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_mux2_* $master]} {
        lappend roots $cell
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  if {[llength $roots] != 1} {
    fail "$tag: [llength $roots] bypass muxes behind $stage/Q, 1 expected"
  }
  set queue [list [list [get_nets -of_objects [get_pins [get_full_name [lindex $roots 0]]/X]] 0]]
  set buffers 0
  set levels 0
  set loads {}
  set clears {}
  set others {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads $load
      set cell [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        incr buffers
        foreach next [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue [list [get_nets -of_objects $next] [expr {$depth + 1}]]
        }
        continue
      }
      set levels [expr {max($levels, $depth)}]
      if {[get_property $load lib_pin_name] in {RESET_B SET_B}} {
        lappend clears $load
      } else {
        lappend others $load
      }
    }
  }
  if {![llength $clears]} {
    fail "$tag: no clear pin found behind the bypass"
  }
  dict set trees $tag [dict create stage $stage output $output levels $levels buffers $buffers \
    loads $loads clears $clears others $others]
}

# FIGURES
# Latest arrival after the synchronizer's output and worst slew, at func slow. The arrival at a clear
# pin comes from its recovery path, and at any other sink from the worst path through it. The timer
# frees its paths at the next search, so each search is read before the next.
proc path_delay {end sink from} {
  set start {}
  set at {}
  foreach point [get_property $end points] {
    set name [get_full_name [$point pin]]
    if {$name eq $from} {
      set start [$point arrival]
    }
    if {$name eq $sink} {
      set at [$point arrival]
    }
  }
  if {$start eq {} || $at eq {}} {
    fail "the path to $sink does not pass $from"
  }
  ns [expr {$at - $start}]
}

proc later {latest delay sink} {
  if {$latest eq {} || $delay > [lindex $latest 0]} {
    return [list $delay $sink]
  }
  return $latest
}

if {$paths_report ne ""} {
  file delete $paths_report
}
dict for {tag tree} $trees {
  set clears [dict get $tree clears]
  set sinks [expr {[llength $clears] + [llength [dict get $tree others]]}]
  set line [format "RESET %s: %d levels, %d buffers, %d sinks (%d clear pins)" $tag [dict get $tree levels] \
            [dict get $tree buffers] $sinks [llength $clears]]
  if {$mode eq "func"} {
    set output [get_full_name [dict get $tree output]]
    set latest {}
    set ends [find_timing_paths -to $clears -scenes func_slow -path_delay max \
              -group_path_count [llength $clears] -endpoint_path_count 1]
    if {[llength $ends] != [llength $clears]} {
      fail "$tag: [llength $ends] recovery paths at func_slow for [llength $clears] clear pins"
    }
    foreach end $ends {
      set sink [get_full_name [$end pin]]
      set latest [later $latest [path_delay $end $sink $output] $sink]
    }
    foreach pin [dict get $tree others] {
      set sink [get_full_name $pin]
      set end [lindex [find_timing_paths -through $pin -scenes func_slow -path_delay max] 0]
      if {$end eq ""} {
        fail "$tag: no timed path through $sink at func_slow"
      }
      set latest [later $latest [path_delay $end $sink $output] $sink]
    }
    set worst_slew {}
    foreach pin [dict get $tree loads] {
      set slew [pin_slew $pin func_slow]
      if {$worst_slew eq {} || $slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew [get_full_name $pin]]
      }
    }
    append line [format ", latest arrival %.3f ns at %s, worst slew %.3f ns at %s" {*}$latest {*}$worst_slew]
  }
  puts $line

  # Recovery and removal at every clear pin, each scene.
  set slacks {}
  foreach {check delay} {recovery max removal min} {
    foreach scene $scenes {
      set ends [find_timing_paths -to $clears -scenes $scene -path_delay $delay \
                -group_path_count [llength $clears] -endpoint_path_count 1]
      if {[llength $ends] != [llength $clears]} {
        fail "$tag: [llength $ends] $check paths at $scene for [llength $clears] clear pins"
      }
      set worst {}
      foreach end $ends {
        if {[$end check_role] ne $check} {
          fail "$tag: a $delay path at $scene to [get_full_name [$end pin]] ends in a [$end check_role] check"
        }
        if {$worst eq {} || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      lappend slacks [ns [$worst slack]]
      set worst_pin [$worst pin]
      if {$paths_report ne ""} {
        report_checks -to $worst_pin -scenes $scene -path_delay $delay -fields {slew fanout} >> $paths_report
      }
    }
  }

  puts [format "RESET %s %s slack: recovery %.3f ns slow, %.3f ns fast, removal %.3f ns slow, %.3f ns fast" \
        $tag $mode {*}$slacks]
}
