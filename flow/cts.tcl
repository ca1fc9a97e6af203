set input $::env(FLOW_DIR)/detail_place.odb
source flow/load.tcl

set block [ord::get_db_block]

# LEAF CLOCK GATES
# Placement leaves each enable's clock gate where its enable logic pulls it, often well away from its
# registers. A gate that drives registers alone is moved to their centre before the tree is built, so that
# the branch behind it stays short and alike from gate to gate.
proc clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}
set moved_gates 0
foreach inst [$block getInsts] {
  if {![clock_gate $inst] || [$inst isFixed]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[clock_gate $sink] || ![[$sink getMaster] isSequential]} {
      set xs {}
      break
    }
    set box [$sink getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  incr moved_gates
}
puts "CTS $moved_gates leaf clock gates moved to the centre of their registers"
detailed_placement

# SRAM CLOCK PINS
# The tree builder takes no SRAM clock pin for a sink and leaves it behind its root gate, where its arrival
# depends on the wire alone. The pins are taken off before the tree is built and given leaves of their own
# after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree too, so no leaf cluster holds more sinks.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]

# Each SRAM clock pin gets a leaf buffer of its own beside it, a twin of the nearest leaf buffer of its
# branch. The twin is fed sram_clock_lead levels above that leaf, so that the SRAM sees the clock about
# one buffer ahead of its registers, which the read path and the hold at its inputs both gain from.
# Leaves that drive clock gates sit a gate's delay higher in the tree and are passed over. A twin is never
# fed from a clock gate's own output either: the gate is a size 1 cell, and the wire to the SRAM slowed
# its whole branch by 0.8 ns.
proc tree_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc tree_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [tree_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
proc leaf_drivers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$inst getMaster] isSequential] && ![clock_gate $inst]} {
        incr registers
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [tree_buffer [$iterm getInst]] &&
            ![string match clkbuf_sram_* [[$iterm getInst] getName]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}
set twins 0
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set ranked {}
  foreach leaf [leaf_drivers $root] {
    lassign [$leaf getLocation] lx ly
    lappend ranked [list [expr {abs($lx - $x) + abs($ly - $y)}] $leaf]
  }
  set twin {}
  foreach item [lsort -integer -index 0 $ranked] {
    set leaf [lindex $item 1]
    set feed [[$leaf findITerm A] getNet]
    if {![tree_driven $feed]} continue
    # A feed that already drives the kit's limit of 8 passes the twin one more level up.
    set level 0
    while {$level < $sram_clock_lead || [llength [$feed getITerms]] > $cts_cluster_size} {
      set above {}
      foreach driver [$feed getITerms] {
        if {[$driver isOutputSignal] && [tree_buffer [$driver getInst]]} {
          set above [[[$driver getInst] findITerm A] getNet]
        }
      }
      if {$above eq {} || ![tree_driven $above]} break
      set feed $above
      incr level
    }
    if {[llength [$feed getITerms]] > $cts_cluster_size} continue
    set twin [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_[incr twins]"]
    set net [odb::dbNet_create $block "clknet_sram_$twins"]
    $net setSigType CLOCK
    [$twin findITerm A] connect $feed
    [$twin findITerm X] connect $net
    $iterm connect $net
    $twin setLocation $x [expr {$y - 2 * [[$leaf getMaster] getHeight]}]
    $twin setPlacementStatus PLACED
    puts [format "CTS %s/%s on a twin of %s, %.0f um away, fed %d levels up" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$leaf getName] [ord::dbu_to_microns [lindex $item 0]] $level]
    break
  }
  if {$twin eq {}} {
    error "CTS no leaf of [$root getName] can feed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
detailed_placement
global_connect

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency
report_scene_slack

# TIMING REPAIR
add_sram_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack
report_clock_latency
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
