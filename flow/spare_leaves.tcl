# SPARE FLOP LEAVES
# The tree builder gives a spare flop at the edge of a cluster, or with no sink of its net close by, a
# leaf buffer of its own, and sometimes a leaf of clock gates alone, whose edge comes about 0.5 ns before
# the registers'. Each spare flop whose leaf drives no other register moves to the leaf of its branch
# with the nearest register, room under the fanout limit and no spare flop yet, and the buffers left
# without a load go. The flop stays where it is and takes a wire to that leaf, unless the register lies
# more than five spare pitches away, when the flop moves beside it. Leaves that reach more than one
# spare pitch from their buffer are passed over. Seven flops on one leaf with wires of up to 980 um, and
# single flops on such wide leaves, had clock edges of 0.15 to 0.34 ns at typical. No spare flop stays
# on a leaf of SRAM read capture registers, since the read ports' clocks are tuned against them.
set block [ord::get_db_block]

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc leaf_buffer {inst} {
  expr {$inst ne {} && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc spare_flop {inst} {
  string match ${::spare_prefix}*_flop [$inst getName]
}

set read_captures [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $macro} {
        dict set read_captures [$load getInst] 1
      }
    }
  }
}

# Registers and clock gates of a leaf other than spare flops, whether read capture registers are among
# them, and the furthest of them from the leaf's buffer
proc leaf_sinks {net} {
  global read_captures
  set registers {}
  set gates {}
  set captured 0
  set reach 0
  set driver [leaf_driver $net]
  set origin {}
  if {[leaf_buffer $driver]} {
    lassign [[$driver findITerm X] getAvgXY] found ox oy
    set origin [list $ox $oy]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [spare_flop $inst] ||
        [[$inst getMaster] getType] eq "BLOCK"} continue
    if {[$inst findITerm GCLK] eq "NULL"} {
      lappend registers $iterm
    } else {
      lappend gates $iterm
    }
    if {[dict exists $read_captures $inst]} {
      set captured 1
    }
    if {$origin ne {}} {
      lassign [$iterm getAvgXY] found px py
      set reach [expr {max($reach, abs($px - [lindex $origin 0]) + abs($py - [lindex $origin 1]))}]
    }
  }
  list $registers $gates $captured $reach
}

set spare_flops [lmap inst [$block getInsts] {expr {[spare_flop $inst] ? $inst : [continue]}}]
set spare_moves 0
set spare_places 0
set spare_buffers 0
set spare_furthest 0
foreach flop $spare_flops {
  set clock [$flop findITerm CLK]
  set leaf [$clock getNet]
  if {$leaf eq "NULL"} continue
  lassign [leaf_sinks $leaf] registers gates captured
  if {[llength $registers] && !$captured} continue
  set root $leaf
  while {[leaf_buffer [set driver [leaf_driver $root]]]} {
    set root [[$driver findITerm A] getNet]
  }

  # Leaf below the same root with the nearest register
  lassign [$clock getAvgXY] found x y
  set best {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    set spares 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[leaf_buffer [$iterm getInst]]} {
        lappend queue [[[$iterm getInst] findITerm X] getNet]
      } elseif {[spare_flop [$iterm getInst]]} {
        incr spares
      }
    }
    lassign [leaf_sinks $net] registers gates captured reach
    if {$captured || $spares || $loads >= $cts_cluster_size ||
        $reach > [ord::microns_to_dbu $spare_pitch]} continue
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found px py
      set gap [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $net [$iterm getInst]]
      }
    }
  }
  if {$best eq {}} {
    puts "CTS [$flop getName] keeps [$leaf getName]: no leaf of [$root getName] with room"
    continue
  }
  lassign $best gap net sink
  $clock disconnect
  $clock connect $net
  incr spare_moves
  set spare_furthest [expr {max($spare_furthest, $gap)}]
  if {$gap > [ord::microns_to_dbu [expr {5 * $spare_pitch}]]} {
    lassign [$sink getLocation] sx sy
    $flop setLocation $sx $sy
    incr spare_places
  }

  # Buffers without a load, up the tree
  while {![llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set driver [leaf_driver $leaf]
    if {![leaf_buffer $driver]} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    incr spare_buffers
    set leaf $above
  }
}
puts "CTS $spare_moves spare flops moved to a leaf with registers, up to [format %.0f [ord::dbu_to_microns $spare_furthest]] um\
      away, $spare_places of them beside it, $spare_buffers clock buffers removed"
