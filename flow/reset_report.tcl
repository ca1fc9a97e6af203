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
foreach name {reset_tree_latest reset_tree_slew reset_spare_slew spare_prefix} {
  if {![info exists $name]} {
    fail "flow/settings.tcl sets no $name"
  }
}
set reset_slew_limit $reset_tree_slew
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
  set top [get_nets -of_objects [get_pins [get_full_name [lindex $roots 0]]/X]]
  set queue [list [list $top 0]]
  set buffers 0
  set levels 0
  set loads {}
  set clears {}
  set others {}
  set above [dict create [get_full_name $top] {}]
  set load_nets [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    set net_name [get_full_name $net]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads $load
      dict set load_nets [get_full_name $load] $net_name
      set cell [get_cells -of_objects $load]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
        incr buffers
        foreach next [get_pins -of_objects $cell -filter "direction == output"] {
          set next_net [get_nets -of_objects $next]
          dict set above [get_full_name $next_net] [concat [dict get $above $net_name] [list $net_name]]
          lappend queue [list $next_net [expr {$depth + 1}]]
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
  if {![regexp {^(core|pix|ring)_reset(?:_in_(core|pix|ring))?$} $tag -> source target]} {
    fail "$tag: no clock domain in the synchronizer's name"
  }
  dict set trees $tag [dict create stage $stage output $output levels $levels buffers $buffers \
    loads $loads clears $clears others $others above $above load_nets $load_nets \
    domain [expr {$target eq {} ? $source : $target}]]
}

# FIGURES
# Latest arrival after the synchronizer's output and worst slew, at func slow, for each tree and for each
# clock domain over the trees that end in it (core_reset_in_pix ends in pix). The arrival at a clear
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

proc spare_pin {pin} {
  string match "$::spare_prefix*" [string range $pin 0 [string last / $pin]-1]
}

set domains {}

if {$paths_report ne ""} {
  file delete $paths_report
}
set misses {}
set domain_slacks [dict create]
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
    set clear_slew {}
    set net_slews [dict create]
    set load_nets [dict get $tree load_nets]
    foreach pin [dict get $tree loads] {
      set slew [pin_slew $pin func_slow]
      set net_name [dict get $load_nets [get_full_name $pin]]
      if {![dict exists $net_slews $net_name] || $slew > [lindex [dict get $net_slews $net_name] 0]} {
        dict set net_slews $net_name [list $slew [get_full_name $pin]]
      }
      if {$worst_slew eq {} || $slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew [get_full_name $pin]]
      }
      if {$pin in $clears && ($clear_slew eq {} || $slew > [lindex $clear_slew 0])} {
        set clear_slew [list $slew [get_full_name $pin]]
      }
    }
    append line [format ", latest arrival %.3f ns at %s, worst slew %.3f ns at %s" {*}$latest {*}$worst_slew]

    # The slowest net above each spare flop, its own net included
    set spare_slew {}
    foreach pin [concat $clears [dict get $tree others]] {
      set sink [get_full_name $pin]
      if {![spare_pin $sink]} continue
      set net_name [dict get $load_nets $sink]
      foreach upper [concat [dict get $tree above $net_name] [list $net_name]] {
        set slew [lindex [dict get $net_slews $upper] 0]
        if {$spare_slew eq {} || $slew > [lindex $spare_slew 0]} {
          set spare_slew [list $slew $sink $upper]
        }
      }
    }

    set domain [dict get $tree domain]
    set previous [expr {[dict exists $domains $domain] ? [dict get $domains $domain] : {{} {} {}}}]
    lassign $previous domain_latest domain_slew domain_spare
    if {$domain_latest eq {} || [lindex $latest 0] > [lindex $domain_latest 0]} {
      set domain_latest [list {*}$latest $tag]
    }
    if {$domain_slew eq {} || [lindex $clear_slew 0] > [lindex $domain_slew 0]} {
      set domain_slew [list {*}$clear_slew $tag]
    }
    if {$spare_slew ne {} && ($domain_spare eq {} || [lindex $spare_slew 0] > [lindex $domain_spare 0])} {
      set domain_spare $spare_slew
    }
    dict set domains $domain [list $domain_latest $domain_slew $domain_spare]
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
  set domain [dict get $tree domain]
  if {[dict exists $domain_slacks $domain]} {
    set slacks [lmap slack $slacks worst [dict get $domain_slacks $domain] {expr {min($slack, $worst)}}]
  }
  dict set domain_slacks $domain $slacks
  if {[tcl::mathfunc::min {*}$slacks] < 0} {
    lappend misses "$tag misses recovery or removal in $mode"
  }
}
if {![dict exists $trees core_reset]} {
  fail "no core_reset tree"
}

# DOMAIN BOUNDS
# A spare flop that is the latest sink or the slowest reset pin of its domain sits away from the tree that
# was built for it, as the spares that moved after the clock tree in release 2.1 did, so it fails too. So
# does a spare flop under a tree net of more than reset_spare_slew, since a fix that uses the flop would
# inherit that net.
foreach domain {core pix ring} {
  if {![dict exists $domain_slacks $domain]} {
    fail "no reset tree ends in the $domain domain"
  }
  puts [format "RESET domain %s %s slack: recovery %.3f ns slow, %.3f ns fast, removal %.3f ns slow, %.3f ns fast" \
        $domain $mode {*}[dict get $domain_slacks $domain]]
}
if {$mode eq "func"} {
  foreach domain {core pix ring} {
    lassign [dict get $domains $domain] latest slew spare
    lassign $latest latest_ns latest_pin latest_tree
    lassign $slew slew_ns slew_pin slew_tree
    puts [format "RESET domain %s: latest arrival %.3f ns at %s (%s), worst slew at a reset pin %.3f ns at %s (%s)" \
          $domain $latest_ns $latest_pin $latest_tree $slew_ns $slew_pin $slew_tree]
    if {$latest_ns > $reset_tree_latest} {
      lappend misses [format "%s latest arrival %.3f ns at %s, over %.2f ns" $domain $latest_ns $latest_pin \
                      $reset_tree_latest]
    }
    if {$slew_ns > $reset_slew_limit} {
      lappend misses [format "%s worst reset slew %.3f ns at %s, over %.2f ns" $domain $slew_ns $slew_pin \
                      $reset_slew_limit]
    }
    if {[spare_pin $latest_pin]} {
      lappend misses "$domain latest sink is the spare flop pin $latest_pin"
    }
    if {[spare_pin $slew_pin]} {
      lappend misses "$domain worst reset slew is at the spare flop pin $slew_pin"
    }
    if {$spare eq {}} {
      fail "no spare flop on a reset tree of the $domain domain"
    }
    lassign $spare spare_ns spare_sink spare_net
    puts [format "RESET domain %s: slowest net above a spare flop %.3f ns at %s, over %s" $domain $spare_ns \
          $spare_net $spare_sink]
    if {$spare_ns > $reset_spare_slew} {
      lappend misses [format "%s spare flop %s hangs under %s, %.3f ns of slew, over %.2f ns" $domain $spare_sink \
                      $spare_net $spare_ns $reset_spare_slew]
    }
  }
}

if {[llength $misses]} {
  fail [join $misses "; "]
}
if {$mode eq "func"} {
  puts [format "RESET PASS func: recovery and removal met at every clear pin, every domain within %.2f ns and %.2f ns of slew, no spare flop the latest or the slowest or under a net over %.2f ns" \
        $reset_tree_latest $reset_slew_limit $reset_spare_slew]
} else {
  puts "RESET PASS shift: recovery and removal met at every clear pin"
}
