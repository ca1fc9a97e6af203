# Spare flop reset wires on the routed base, and the reset leaf nets that could take each far flop
source flow/settings.tcl
read_db $::env(SURVEY_ODB)
set block [ord::get_db_block]
set out [open $::env(SURVEY_OUT) w]

proc um {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $wire getLength
}

proc span {net} {
  set box [$net getTermBBox]
  expr {[$box dx] + [$box dy]}
}

# RESET TREES
# Each net below a synchronizer's bypass mux carries its tree's tag, and a leaf is a tree net that drives
# no buffer.
set tree_of [dict create]
set leaves {}
foreach stage [$block getInsts] {
  if {![regexp {^u_clock_reset\.u_(\w+)\.second_stage} [$stage getName] -> tag]} continue
  set queue [list [[$stage findITerm Q] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $tree_of [$net getName]]} continue
    dict set tree_of [$net getName] $tag
    set buffers 0
    foreach iterm [input_loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|mux2)} $master]} {
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
          incr buffers
        }
      }
    }
    if {!$buffers} {
      lappend leaves $net
    }
  }
}

# SPARE FLOPS
proc group_centre {group} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {![string match spare_${group}_* [$inst getName]] || [string match *_flop [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set far_limit [ord::microns_to_dbu [expr {5 * $spare_pitch}]]
set far {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_flop$} [$inst getName] -> group]} continue
  set reset [$inst findITerm RESET_B]
  set net [$reset getNet]
  set tag [expr {[dict exists $tree_of [$net getName]] ? [dict get $tree_of [$net getName]] : "none"}]
  lassign [$reset getAvgXY] found x y
  lassign [group_centre $group] gx gy
  set away [expr {abs($x - $gx) + abs($y - $gy)}]
  set driver [driver_of $net]
  lassign [[$driver findITerm X] getAvgXY] found dx dy
  set reach [expr {abs($x - $dx) + abs($y - $dy)}]
  set clock [[$inst findITerm CLK] getNet]
  set others [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  set xs {}
  set ys {}
  set nearest {}
  foreach iterm $others {
    lassign [$iterm getAvgXY] found px py
    lappend xs $px
    lappend ys $py
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq {} || $gap < $nearest} {
      set nearest $gap
    }
  }
  set rest [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $out [format "FLOP %s %s group_distance %s net %s loads %d wire %s hpwl %s without %s nearest_pin %s driver %s reach %s at %s %s clock %s" \
    [$inst getName] $tag [um $away] [$net getName] [llength [input_loads $net]] [um [wire_length $net]] \
    [um [span $net]] [um $rest] [um $nearest] [$driver getName] [um $reach] [um $x] [um $y] [$clock getName]]
  if {[span $net] > $far_limit} {
    lappend far [list $inst $tag $x $y]
  }
}

# CANDIDATE LEAVES
# For each far flop, the nearest leaf nets of its own tree by the distance from the leaf's driver, with
# their load count and the nearest register on them.
foreach entry $far {
  lassign $entry inst tag x y
  set ranked {}
  foreach net $leaves {
    if {[dict get $tree_of [$net getName]] ne $tag} continue
    if {$net eq [[$inst findITerm RESET_B] getNet]} continue
    set driver [driver_of $net]
    lassign [[$driver findITerm X] getAvgXY] found dx dy
    set nearest {}
    foreach iterm [input_loads $net] {
      lassign [$iterm getAvgXY] found px py
      set gap [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq {} || $gap < [lindex $nearest 0]} {
        set nearest [list $gap [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $net [llength [input_loads $net]] $nearest]
  }
  set free [lmap candidate [lsort -integer -index 0 $ranked] {expr {[lindex $candidate 2] < $cts_cluster_size ? $candidate : [continue]}}]
  foreach candidate [concat [lrange [lsort -integer -index 0 $ranked] 0 3] [lrange $free 0 3]] {
    lassign $candidate gap net loads nearest
    puts $out [format "CANDIDATE %s %s driver_distance %s loads %d span %s nearest %s %s.%s" [$inst getName] \
      [$net getName] [um $gap] $loads [um [span $net]] [um [lindex $nearest 0]] [lindex $nearest 1] [lindex $nearest 2]]
  }
  set buffers {}
  foreach buffer [$block getInsts] {
    if {![regexp {^spare_(g\d+)_buf$} [$buffer getName]]} continue
    lassign [[$buffer findITerm A] getAvgXY] found bx by
    lappend buffers [list [expr {abs($bx - $x) + abs($by - $y)}] [$buffer getName] [[[$buffer findITerm A] getNet] getName] [[$buffer findITerm X] getNet]]
  }
  foreach candidate [lrange [lsort -integer -index 0 $buffers] 0 2] {
    lassign $candidate gap name input output
    puts $out [format "BUFFER %s %s distance %s input %s output %s" [$inst getName] $name [um $gap] $input \
      [expr {$output eq "NULL" ? "-" : [$output getName]}]]
  }
}
close $out
puts "SURVEY [llength $far] spare flops with a reset net wider than [um $far_limit] um"
