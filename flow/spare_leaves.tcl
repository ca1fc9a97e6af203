# SPARE FLOP LEAVES
# The tree builder gives a spare flop with no sink of its net close by a leaf buffer of its own, and a
# spare flop at the edge of a cluster often ends in a leaf of its own as well. Each spare flop whose leaf
# clocks no register moves to the nearest leaf of its branch that does and has room under the fanout
# limit, and the buffers left without a load go. No spare flop stays on a leaf of SRAM read capture
# registers, since the read ports' clocks are tuned against them.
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

# Registers on a net, spares and clock gates left out
proc leaf_registers {net} {
  global spare_prefix
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL" &&
        [[$inst getMaster] getType] ne "BLOCK" && ![string match ${spare_prefix}* [$inst getName]]} {
      incr count
    }
  }
  return $count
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

set spare_moves 0
set spare_buffers 0
set spare_flops [lmap inst [$block getInsts] {
  expr {[string match ${spare_prefix}*_flop [$inst getName]] ? $inst : [continue]}
}]
foreach flop $spare_flops {
  set clock [$flop findITerm CLK]
  set leaf [$clock getNet]
  if {$leaf eq "NULL"} continue
  set captured 0
  foreach iterm [$leaf getITerms] {
    if {[dict exists $read_captures [$iterm getInst]]} {
      set captured 1
    }
  }
  if {!$captured && [leaf_registers $leaf]} continue
  set root $leaf
  while {[leaf_buffer [set driver [leaf_driver $root]]]} {
    set root [[$driver findITerm A] getNet]
  }

  # Nearest leaf below the same root
  lassign [$clock getAvgXY] found x y
  set best {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    set captured 0
    set gap {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      set inst [$iterm getInst]
      if {[leaf_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
        continue
      }
      if {[dict exists $read_captures $inst]} {
        set captured 1
      }
      lassign [$iterm getAvgXY] found px py
      set span [expr {abs($px - $x) + abs($py - $y)}]
      if {$gap eq {} || $span < $gap} {
        set gap $span
      }
    }
    if {$captured || $sinks >= $cts_cluster_size || ![leaf_registers $net]} continue
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq {}} {
    puts "CTS [$flop getName] keeps [$leaf getName]: no leaf of [$root getName] with registers has room"
    continue
  }
  $clock disconnect
  $clock connect [lindex $best 1]
  incr spare_moves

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
puts "CTS $spare_moves spare flops moved to a leaf with registers, $spare_buffers clock buffers removed"
