# SPARE FLOP LEAVES
# Each spare flop sits beside a register whose clock net it took before the tree was built. The tree
# builder still sometimes puts a spare flop in a cluster of its own, or of spare flops alone, or beside a
# read capture register, or on a leaf whose driver lies farther than spare_flop_clock_reach (154 um on the
# layout of 4be343f). Such a flop keeps its place and takes another leaf below the same clock net with
# room under the fanout limit, registers and no spare flop or read capture register on it, and a driver
# within spare_flop_clock_reach, the one with the register nearest to the flop. Clock buffers left without
# a load go. A flop that finds no such leaf keeps its own. Alone there it is balanced with the other
# sinks by the tree builder, and beside a read capture register it fails the spare check.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc tree_buffer {inst} {
  expr {$inst ne {} && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc spare_flop {inst} {
  string match ${::spare_prefix}*_flop [$inst getName]
}

proc pin_gap {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc input_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set read_captures [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $macro} {
        dict set read_captures [$load getInst] 1
      }
    }
  }
}

# Ordinary registers of a leaf, and whether a read capture register or a spare flop is among its sinks
proc leaf_sinks {net} {
  global read_captures
  set registers {}
  set captured 0
  set spares 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} continue
    if {[spare_flop $inst]} {
      incr spares
    } elseif {[$inst findITerm GCLK] eq "NULL"} {
      lappend registers $iterm
    }
    if {[dict exists $read_captures $inst]} {
      set captured 1
    }
  }
  list $registers $captured $spares
}

set spare_flops [lmap inst [$block getInsts] {expr {[spare_flop $inst] ? $inst : [continue]}}]

# CLOCK LEAVES
set clock_moves 0
set clock_buffers 0
set clock_wire 0.0
foreach flop $spare_flops {
  set clock [$flop findITerm CLK]
  set leaf [$clock getNet]
  lassign [leaf_sinks $leaf] registers captured
  set own_driver [net_driver $leaf]
  if {[llength $registers] && !$captured && $own_driver ne {} &&
      [pin_gap $clock $own_driver] <= $spare_flop_clock_reach} continue
  set root $leaf
  while {[set driver [net_driver $root]] ne {} && [tree_buffer [$driver getInst]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }

  # Leaf below the same net with the register nearest to the flop
  set best {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      }
    }
    lassign [leaf_sinks $net] registers captured spares
    set driver [net_driver $net]
    if {$net eq $leaf || $captured || $spares || ![llength $registers] || $driver eq {} ||
        [input_count $net] >= $cts_cluster_size || [pin_gap $clock $driver] > $spare_flop_clock_reach} continue
    foreach iterm $registers {
      set gap [pin_gap $clock $iterm]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $net [pin_gap $clock $driver]]
      }
    }
  }
  if {$best eq {}} {
    puts "CTS [$flop getName] keeps [$leaf getName]: no leaf of [$root getName] with room within $spare_flop_clock_reach um"
    continue
  }
  lassign $best gap net wire
  $clock disconnect
  $clock connect $net
  incr clock_moves
  set clock_wire [expr {max($clock_wire, $wire)}]

  # Buffers without a load, up the tree
  while {![input_count $leaf]} {
    set driver [net_driver $leaf]
    if {$driver eq {} || ![tree_buffer [$driver getInst]]} break
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $leaf
    incr clock_buffers
    set leaf $above
  }
}
puts [format "CTS %d spare flops moved to another leaf of their clock net, drivers within %.0f um, %d clock buffers removed" \
      $clock_moves $clock_wire $clock_buffers]
