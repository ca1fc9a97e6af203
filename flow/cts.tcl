set input $::env(FLOW_DIR)/detail_place.odb
source flow/load.tcl

set block [ord::get_db_block]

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
proc leaf_drivers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] &&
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
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
      set above {}
      foreach driver [$feed getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          set above [[[$driver getInst] findITerm A] getNet]
        }
      }
      if {$above ne {}} {
        set feed $above
      }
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
    puts [format "CTS %s/%s on a twin of %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$leaf getName] [ord::dbu_to_microns [lindex $item 0]]]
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
