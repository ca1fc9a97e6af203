set input $::env(FLOW_DIR)/detail_place.odb
source flow/load.tcl

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would leave the SRAM clock pins right behind the root gates, over a nanosecond ahead of
# the registers. They are taken off before the tree is built and hung on a leaf of their own branch after.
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

# Each SRAM clock pin joins the nearest leaf net below its old net that has room for one more load.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential] || [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}
foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach net [leaf_nets $root] {
    if {[llength [$net getITerms]] > $cts_cluster_size + 1} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
    }
  }
  if {$best eq {}} {
    error "CTS no leaf of [$root getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect [lindex $best 1]
  puts [format "CTS %s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[lindex $best 1] getName] [ord::dbu_to_microns [lindex $best 0]]]
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency
report_scene_slack

# TIMING REPAIR
# Hold at the SRAM pins is repaired with extra margin, as their fast view is at -55 C and its hold
# figures are estimates. The margin sits on the macro clock pins for this session only.
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "is_clock"]
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $macro_clocks
}
set_mode func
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
