set status 0
proc fail {message} {
  puts "SPARES FAIL $message"
  exit 1
}

# A miss that leaves the rest of the check worth running
proc miss {message} {
  puts "SPARES FAIL $message"
  set ::status 1
}

# INPUTS
foreach name {CHECK_ODB SPARES_INVENTORY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  fail "cannot read $::env(CHECK_ODB)"
}
if {[catch {source flow/settings.tcl} message]} {
  fail "flow/settings.tcl not read: $message"
}
foreach name {spare_prefix spare_logic spare_flop spare_tie spare_tie_high spare_ties spare_tie_fanout spare_flop_minimum
              spare_reach spare_flop_reach spare_flop_clock_reach spare_flop_reset_reach spare_flop_group_reach
              scan_chains macro_halo channel_rows west_column east_column sram_read_ports} {
  if {![info exists $name]} {
    fail "flow/settings.tcl sets no $name"
  }
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "$::env(CHECK_ODB) not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_ODB) holds no design"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Buffers, delay cells and the inverter pairs that repair puts on long nets
proc repeater {inst} {
  regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  set output [$inst findITerm X]
  expr {$output eq "NULL" ? [$inst findITerm Y] : $output}
}

# The pin that drives a net through repeaters, or the port
proc source_of {net} {
  while 1 {
    if {[llength [$net getBTerms]] && [driver $net] eq {}} {
      return [lindex [$net getBTerms] 0]
    }
    set iterm [driver $net]
    if {$iterm eq {} || ![repeater [$iterm getInst]]} {
      return $iterm
    }
    set net [[[$iterm getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

# The pins and ports that a net reaches through repeaters
proc loads_of {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set next [[repeater_output $inst] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads_of $next]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc spare {inst} {
  string match ${::spare_prefix}* [$inst getName]
}

# SPARE CELLS
# Every spare is named PREFIXgNNN_KIND, and every group holds each kind once, its last tie high. A crossing
# spare, beside a synchronizer, is a flop PREFIXxNN_flop with its tie PREFIXxNN_tie.
set kinds [concat [dict keys $spare_logic] flop]
for {set index 0} {$index < $spare_ties} {incr index} {
  lappend kinds tie_$index
}
set masters $spare_logic
dict set masters flop $spare_flop
for {set index 0} {$index < $spare_ties} {incr index} {
  dict set masters tie_$index [expr {$index == $spare_ties - 1 ? $spare_tie_high : $spare_tie}]
}
set pattern "^[string map {. \\.} $spare_prefix]g(\\d{3})_([join $kinds |])\$"
set crossing_pattern "^[string map {. \\.} $spare_prefix]x(\\d{2})_(flop|tie)\$"
set groups [dict create]
set crossings [dict create]
foreach inst [$block getInsts] {
  if {![spare $inst]} continue
  if {[regexp $crossing_pattern [$inst getName] -> number kind]} {
    set master [[$inst getMaster] getName]
    set expected [expr {$kind eq "tie" ? $spare_tie : $spare_flop}]
    if {$master ne $expected && !($kind eq "flop" && [regsub {_\d+$} $master {}] eq [regsub {_\d+$} $expected {}])} {
      miss "[$inst getName] is a $master, not a $expected"
    }
    dict set crossings $number $kind $inst
    continue
  }
  if {![regexp $pattern [$inst getName] -> group kind]} {
    miss "[$inst getName] is no spare name of a known kind"
    continue
  }
  set master [[$inst getMaster] getName]
  set expected [dict get $masters $kind]
  if {$master ne $expected && !($kind eq "flop" && [regsub {_\d+$} $master {}] eq [regsub {_\d+$} $expected {}])} {
    miss "[$inst getName] is a $master, not a $expected"
  }
  dict set groups $group $kind $inst
}
if {![dict size $groups]} {
  fail "no spare cell named ${spare_prefix}* in $::env(CHECK_ODB)"
}
# A group without a flop is judged by its region below.
dict for {group cells} $groups {
  foreach kind $kinds {
    if {![dict exists $cells $kind] && $kind ne "flop"} {
      miss "group g$group has no $kind"
    }
  }
}

# REGISTERS
# Sequential cells other than macros, clock gates and spares, with the branch and domain of each clock.
set roots {}
foreach name {draw fetch compose pix} {
  lappend roots u_clock_reset.u_${name}_gate.u_cell
}
foreach name {core pix ring} {
  lappend roots u_clock_reset.u_${name}_mux.u_cell
}

# Cell that drives a clock net through clock buffers, or nothing, and the net itself
proc clock_root {net} {
  if {$net eq "NULL"} {
    return [list {} "no net"]
  }
  set leaf $net
  while 1 {
    set source [driver $net]
    if {$source eq {}} {
      return [list {} "no driver on [$net getName]"]
    }
    set inst [$source getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [list $inst $leaf]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Root gate or mux that a clock net reaches through buffers and leaf clock gates, or nothing
proc branch_root {net} {
  while 1 {
    lassign [clock_root $net] root
    if {$root eq {}} {
      return {}
    }
    if {[$root getName] in $::roots || [$root findITerm GCLK] eq "NULL"} {
      return [$root getName]
    }
    set net [[$root findITerm CLK] getNet]
  }
}

proc root_domain {name} {
  if {![regexp {^u_clock_reset\.u_(\w+)_(gate|mux)\.u_cell$} $name -> unit]} {
    return {}
  }
  expr {$unit in {pix ring} ? $unit : "core"}
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [$inst findITerm GCLK] ne "NULL" || [spare $inst]} continue
  set branch [[$inst findITerm CLK] getNet]
  while 1 {
    lassign [clock_root $branch] root
    set root_name [expr {$root eq {} ? "" : [$root getName]}]
    if {$root_name in $roots || $root eq {} || [$root findITerm GCLK] eq "NULL"} break
    set branch [[$root findITerm CLK] getNet]
  }
  set domain [root_domain $root_name]
  if {$domain eq {}} {
    miss "register [$inst getName] is clocked from no root gate or clock mux"
    continue
  }
  lappend registers [concat [centre $inst] $domain]
}
if {![llength $registers]} {
  fail "no register found"
}

# SCAN CHAINS
# Each chain is walked back from its scan_out port to its scan_in port.
set chain_of [dict create]
set chain_lengths [dict create]
dict for {domain chains} $scan_chains {
  foreach chain $chains {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss "scan_out\[$chain\] is not connected"
      continue
    }
    set term [source_of [$port getNet]]
    set length 0
    while {$term ne {} && ![string match *dbBTerm* $term] && [[$term getMTerm] getName] in {Q Q_N}} {
      set inst [$term getInst]
      dict set chain_of [$inst getName] $chain
      incr length
      set scd [$inst findITerm SCD]
      if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
        set term {}
        break
      }
      set term [source_of [$scd getNet]]
    }
    if {$term eq {} || ![string match *dbBTerm* $term] || [$term getName] ne "scan_in\[$chain\]"} {
      miss "chain $chain does not run back from scan_out\[$chain\] to scan_in\[$chain\]"
    }
    dict set chain_lengths $chain $length
  }
  set lengths [lmap chain $chains {expr {[dict exists $chain_lengths $chain] ? [dict get $chain_lengths $chain] : 0}}]
  puts [format "SPARES scan chains of %s: %s flops" $domain [join $lengths ", "]]
}

# LOGIC AND TIES
set tie_loads 0
dict for {group cells} $groups {
  set own_ties [dict values [dict filter $cells key tie_*]]
  dict for {kind inst} $cells {
    if {$kind eq "flop"} continue
    set name [$inst getName]
    if {![$inst isFixed]} {
      miss "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      miss "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} continue
        set others [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
        if {![string match tie_* $kind]} {
          if {[llength $others] || [llength [$net getBTerms]]} {
            miss "$name/[[$iterm getMTerm] getName] drives [$net getName]"
          }
          continue
        }
        if {![$net isDoNotTouch]} {
          miss "tie net [$net getName] is not dont_touch"
        }
        if {[llength [$net getBTerms]]} {
          miss "$name drives a port"
        }
        if {[llength $others] > $spare_tie_fanout} {
          miss "$name drives [llength $others] pins, over $spare_tie_fanout"
        }
        foreach other $others {
          if {![spare [$other getInst]] || ![$other isInputSignal]} {
            miss "$name drives [pin_name $other], which is no spare input"
          }
        }
        incr tie_loads [llength $others]
      } elseif {[$iterm isInputSignal]} {
        if {$kind eq "diode"} {
          if {$net ne "NULL"} {
            miss "diode $name is on [$net getName]"
          }
          continue
        }
        set source [expr {$net eq "NULL" ? {} : [driver $net]}]
        if {$source eq {} || [$source getInst] ni $own_ties} {
          miss "$name/[[$iterm getMTerm] getName] is not on a tie of its group"
        }
      }
    }
  }
}

dict for {number cells} $crossings {
  if {![dict exists $cells tie] || ![dict exists $cells flop]} {
    miss "crossing spare x$number lacks its flop or its tie"
    continue
  }
  set tie [dict get $cells tie]
  set name [$tie getName]
  if {![$tie isFixed] || ![$tie isDoNotTouch]} {
    miss "$name is not fixed and dont_touch"
  }
  set net [[$tie findITerm L_LO] getNet]
  set loads [expr {$net eq "NULL" ? {} : [lmap other [$net getITerms] {
    expr {[$other isInputSignal] ? $other : [continue]}}]}]
  if {[llength $loads] != 1 || [lindex $loads 0] ne [[dict get $cells flop] findITerm D] || [llength [$net getBTerms]]} {
    miss "$name drives more than its flop's D"
  } elseif {![$net isDoNotTouch]} {
    miss "tie net [$net getName] is not dont_touch"
  }
}

# FLOPS
# Clock through buffers and leaf clock gates to a root gate or mux, on a leaf net with no read capture
# register and not with clock gates alone (such a leaf runs about 0.5 ns early), whose driver lies within
# spare_flop_clock_reach. A leaf of spare flops alone is counted. RESET_B on the domain's own reset tree,
# with the net's driver within spare_flop_reset_reach. D on a low tie of its own, SCE on the scan_en tree
# and the flop in a chain of its domain. A grid flop lies within spare_flop_group_reach of its group's
# cells, so that no flop has been moved away from the registers it serves.
set captures [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $macro} {
        dict set captures [$load getInst] 1
      }
    }
  }
}

proc pin_gap {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Centre of a group's cells other than its flop
proc group_centre {cells} {
  set xs {}
  set ys {}
  dict for {kind inst} $cells {
    if {$kind eq "flop"} continue
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set flop_domains [dict create]
set crossing_domains [dict create]
set flop_leaf [dict create]
set flop_wires [dict create]
set with_registers 0
set alone 0
set gated 0
set longest_clock {0.0 {} {}}
set longest_reset {0.0 {} {}}
set farthest_group {0.0 {}}
set entries {}
dict for {group cells} $groups {
  if {[dict exists $cells flop]} {
    lappend entries [list [dict get $cells flop] "_g${group}_tie_\\d+\$" grid $cells]
  }
}
dict for {number cells} $crossings {
  if {[dict exists $cells flop]} {
    lappend entries [list [dict get $cells flop] "_x${number}_tie\$" crossing $cells]
  }
}
set crossing_sources [dict create]
foreach entry $entries {
  lassign $entry flop tie_pattern origin cells
  set name [$flop getName]
  set clock [$flop findITerm CLK]
  set leaf [$clock getNet]

  # Clock leaf and domain
  set domain {}
  set root_name {}
  set branch $leaf
  set behind_gate 0
  while 1 {
    lassign [clock_root $branch] root
    set root_name [expr {$root eq {} ? "" : [$root getName]}]
    if {$root_name in $roots || $root eq {} || [$root findITerm GCLK] eq "NULL"} break
    set behind_gate 1
    set branch [[$root findITerm CLK] getNet]
  }
  if {$root_name ni $roots} {
    miss "$name/CLK reaches [expr {$root eq {} ? [lindex [clock_root $branch] 1] : $root_name}], not a root gate or clock mux"
    continue
  }
  set domain [root_domain $root_name]
  if {$origin eq "grid"} {
    dict set flop_domains $name $domain
  } else {
    dict set crossing_domains $name $domain
  }
  incr gated $behind_gate
  set sinks 0
  set gates 0
  set captured {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [spare $inst] ||
        [[$inst getMaster] getType] eq "BLOCK"} continue
    if {[$inst findITerm GCLK] eq "NULL"} {
      incr sinks
    } else {
      incr gates
    }
    if {[dict exists $captures $inst]} {
      set captured [$inst getName]
    }
  }
  if {$sinks} {
    incr with_registers
  } elseif {$gates} {
    miss "$name shares leaf net [$leaf getName] with clock gates alone"
  } else {
    incr alone
  }
  if {$captured ne {}} {
    miss "$name shares leaf net [$leaf getName] with read capture register $captured"
  }
  dict set flop_leaf $name [list [$leaf getName] $sinks $gates]
  set source [driver $leaf]
  if {$source eq {}} {
    miss "$name/CLK: leaf net [$leaf getName] has no driver"
    set clock_wire {}
  } else {
    set clock_wire [pin_gap $clock $source]
    if {$clock_wire > [lindex $longest_clock 0]} {
      set longest_clock [list $clock_wire $name [pin_name $source]]
    }
    if {$clock_wire > $spare_flop_clock_reach} {
      miss [format "%s lies %.0f um from its clock leaf's driver %s, over %.0f um" $name $clock_wire \
            [pin_name $source] $spare_flop_clock_reach]
    }
  }

  # Reset, a grid flop's of its domain, a crossing flop's of the synchronizer beside it
  set reset [$flop findITerm RESET_B]
  set reset_net [$reset getNet]
  set source [expr {$reset_net eq "NULL" ? {} : [source_of $reset_net]}]
  if {$origin eq "grid"} {
    set bypass u_clock_reset.u_${domain}_reset.scan_bypass
    if {$source eq {} || [string match *dbBTerm* $source] || [[$source getInst] getName] ne $bypass} {
      miss "$name/RESET_B is not on the reset tree of $bypass"
    }
  } elseif {$source eq {} || [string match *dbBTerm* $source] || ![string match *.scan_bypass [[$source getInst] getName]]} {
    miss "$name/RESET_B is on no reset tree"
  } else {
    dict lappend crossing_sources [list $root_name [[$source getInst] getName]] [concat $name [centre $flop]]
  }
  set reset_wire {}
  set near [expr {$reset_net eq "NULL" ? {} : [driver $reset_net]}]
  if {$near ne {}} {
    set reset_wire [pin_gap $reset $near]
    if {$reset_wire > [lindex $longest_reset 0]} {
      set longest_reset [list $reset_wire $name [pin_name $near]]
    }
    if {$reset_wire > $spare_flop_reset_reach} {
      miss [format "%s lies %.0f um from its reset net's driver %s, over %.0f um" $name $reset_wire \
            [pin_name $near] $spare_flop_reset_reach]
    }
  }
  dict set flop_wires $name [list $domain $clock_wire $reset_wire]

  # Place
  if {$origin eq "grid"} {
    lassign [group_centre $cells] gx gy
    lassign [centre $flop] fx fy
    set gap [expr {abs($fx - $gx) + abs($fy - $gy)}]
    if {$gap > [lindex $farthest_group 0]} {
      set farthest_group [list $gap $name]
    }
    if {$gap > $spare_flop_group_reach} {
      miss [format "%s lies %.0f um from its group's cells, over %.0f um" $name $gap $spare_flop_group_reach]
    }
  }

  set data [[$flop findITerm D] getNet]
  set source [expr {$data eq "NULL" ? {} : [driver $data]}]
  if {$source eq {} || ![regexp $tie_pattern [[$source getInst] getName]] ||
      [[[$source getInst] getMaster] getName] ne $spare_tie} {
    miss "$name/D is not on a low tie of its own"
  }

  set enable [[$flop findITerm SCE] getNet]
  set source [expr {$enable eq "NULL" ? {} : [source_of $enable]}]
  if {$source eq {} || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en"} {
    miss "$name/SCE is not on the scan_en tree"
  }

  if {![dict exists $chain_of $name]} {
    miss "$name is in no scan chain"
  } elseif {[dict get $chain_of $name] ni [dict get $scan_chains $domain]} {
    miss "$name of $domain is in chain [dict get $chain_of $name]"
  }
  set q_n [$flop findITerm Q_N]
  if {$q_n ne "NULL" && [$q_n getNet] ne "NULL" && [llength [[$q_n getNet] getITerms]] > 1} {
    miss "$name/Q_N is loaded"
  }
  set loads [expr {[[$flop findITerm Q] getNet] eq "NULL" ? {} : [loads_of [[$flop findITerm Q] getNet]]}]
  foreach load $loads {
    set pin [pin_name $load]
    if {!([string match *dbBTerm* $load] && [string match scan_out* $pin]) &&
        !(![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCD")} {
      miss "$name/Q drives $pin, which is no scan input"
    }
  }
}
dict for {domain minimum} $spare_flop_minimum {
  set count [llength [lsearch -all -exact [dict values $flop_domains] $domain]]
  puts [format "SPARES %d spare flops in %s (minimum %d)" $count $domain $minimum]
  if {$count < $minimum} {
    miss "$count spare flops in $domain, fewer than $minimum"
  }
}
puts [format "SPARES leaf nets of %d spare flops: %d with registers, %d with spare flops alone, %d behind a leaf clock gate" \
      [expr {[dict size $flop_domains] + [dict size $crossing_domains]}] $with_registers $alone $gated]
foreach domain [dict keys $spare_flop_minimum] {
  set clock_wires {}
  set reset_wires {}
  dict for {name wires} $flop_wires {
    lassign $wires flop_domain clock_wire reset_wire
    if {$flop_domain ne $domain} continue
    if {$clock_wire ne {}} {
      lappend clock_wires $clock_wire
    }
    if {$reset_wire ne {}} {
      lappend reset_wires $reset_wire
    }
  }
  if {[llength $clock_wires] && [llength $reset_wires]} {
    puts [format "SPARES flops of %-4s: clock leaf driver within %.0f um (limit %.0f), reset net driver within %.0f um (limit %.0f)" \
          $domain [tcl::mathfunc::max {*}$clock_wires] $spare_flop_clock_reach [tcl::mathfunc::max {*}$reset_wires] \
          $spare_flop_reset_reach]
  }
}
puts [format "SPARES longest spare flop clock wire: %s, %.0f um from %s" [lindex $longest_clock 1] \
      [lindex $longest_clock 0] [lindex $longest_clock 2]]
puts [format "SPARES longest spare flop reset wire: %s, %.0f um from %s" [lindex $longest_reset 1] \
      [lindex $longest_reset 0] [lindex $longest_reset 2]]
puts [format "SPARES farthest grid flop from its group: %s, %.0f um (limit %.0f)" [lindex $farthest_group 1] \
      [lindex $farthest_group 0] $spare_flop_group_reach]

# CROSSING RECEIVERS
# Every synchronizer on a reset tree has a crossing spare of its own on its clock root and its reset,
# within crossing_reach of its first stage.
set crossing_reach 100
set synchronizers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.+_sync)\.first_stage} [$inst getName] -> synchronizer] || ![[$inst getMaster] isSequential]} continue
  set reset [$inst findITerm RESET_B]
  set source [expr {$reset eq "NULL" || [$reset getNet] eq "NULL" ? {} : [source_of [$reset getNet]]}]
  if {$source eq {} || [string match *dbBTerm* $source] || ![string match *.scan_bypass [[$source getInst] getName]]} continue
  if {![dict exists $synchronizers $synchronizer]} {
    dict set synchronizers $synchronizer [list [list [branch_root [[$inst findITerm CLK] getNet]] \
                                                     [[$source getInst] getName]] {*}[centre $inst]]
  }
}
if {![dict size $synchronizers]} {
  fail "no synchronizer on a reset tree found"
}
set pairs {}
dict for {synchronizer entry} $synchronizers {
  lassign $entry key x y
  foreach candidate [expr {[dict exists $crossing_sources $key] ? [dict get $crossing_sources $key] : {}}] {
    lassign $candidate name fx fy
    set gap [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$gap <= $crossing_reach} {
      lappend pairs [list $gap $synchronizer $name]
    }
  }
}
set served [dict create]
set used {}
set farthest 0.0
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair gap synchronizer name
  if {[dict exists $served $synchronizer] || $name in $used} continue
  dict set served $synchronizer $name
  lappend used $name
  set farthest [expr {max($farthest, $gap)}]
}
dict for {synchronizer entry} $synchronizers {
  if {![dict exists $served $synchronizer]} {
    set key [lindex $entry 0]
    miss "synchronizer $synchronizer has no crossing spare of its own on [lindex $key 0] and [lindex $key 1]\
          within $crossing_reach um"
  }
}
set served [dict size $served]
set by_domain [lmap domain {core pix ring} {
  format "%s %d" $domain [llength [lsearch -all -exact [dict values $crossing_domains] $domain]]
}]
puts [format "SPARES %d crossing flops (%s), %d of %d synchronizers on a reset tree served, the farthest %.0f um\
      from its first stage" [dict size $crossing_domains] [join $by_domain ", "] $served [dict size $synchronizers] \
      $farthest]

# DISTANCES
# From every register to the nearest spare of each logic kind and tie, and to the nearest spare flop of
# its own domain.
proc worst_distance {registers spots} {
  set worst {0.0 0.0 0.0}
  foreach register $registers {
    lassign $register x y
    set best 1e12
    foreach {sx sy} $spots {
      set gap [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$gap < $best} {
        set best $gap
      }
    }
    if {$best > [lindex $worst 0]} {
      set worst [list $best $x $y]
    }
  }
  return $worst
}

set spots [dict create]
set count_by_kind [dict create]
set area_by_kind [dict create]
dict for {group cells} $groups {
  dict for {kind inst} $cells {
    set family [regsub {_\d+$} $kind {}]
    dict lappend spots $family {*}[centre $inst]
    dict incr count_by_kind $family
    if {![dict exists $area_by_kind $family]} {
      dict set area_by_kind $family 0.0
    }
    dict set area_by_kind $family [expr {[dict get $area_by_kind $family] + [area $inst]}]
  }
}
dict for {family places} $spots {
  if {$family eq "flop"} continue
  lassign [worst_distance $registers $places] worst x y
  puts [format "SPARES %-6s %4d cells %9.1f um2, every register within %5.1f um (limit %.0f um), the furthest at (%.0f, %.0f)" \
        $family [dict get $count_by_kind $family] [dict get $area_by_kind $family] $worst $spare_reach $x $y]
  if {$worst > $spare_reach} {
    miss [format "a register lies %.1f um from the nearest spare %s, over %.0f um" $worst $family $spare_reach]
  }
}
foreach domain [dict keys $spare_flop_minimum] {
  set places {}
  set area 0.0
  dict for {group cells} $groups {
    if {[dict exists $cells flop] && [dict exists $flop_domains [[dict get $cells flop] getName]] &&
        [dict get $flop_domains [[dict get $cells flop] getName]] eq $domain} {
      lappend places {*}[centre [dict get $cells flop]]
      set area [expr {$area + [area [dict get $cells flop]]}]
    }
  }
  set own [lmap register $registers {expr {[lindex $register 2] eq $domain ? $register : [continue]}}]
  if {![llength $places]} {
    miss "no spare flop in $domain"
    continue
  }
  lassign [worst_distance $own $places] worst x y
  puts [format "SPARES flop %-4s %4d cells %9.1f um2, every %s register within %5.1f um (limit %.0f um), the furthest at (%.0f, %.0f)" \
        $domain [expr {[llength $places] / 2}] $area $domain $worst $spare_flop_reach $x $y]
  if {$worst > $spare_flop_reach} {
    miss [format "a %s register lies %.1f um from the nearest spare flop of its domain, over %.0f um" $domain \
          $worst $spare_flop_reach]
  }
}
set total_cells [tcl::mathop::+ {*}[dict values $count_by_kind]]
set total_area [tcl::mathop::+ {*}[dict values $area_by_kind]]
puts [format "SPARES %d groups, %d cells, %.1f um2, %d tied inputs" [dict size $groups] $total_cells $total_area $tie_loads]

# REGIONS
# Each group belongs to one region, so that its likely connections lie on its own side of a macro: the
# channel below a macro, the band under a column, or the spine between the columns. A group whose cells
# lie in two regions or in a macro's halo is a miss, and so is a group without a flop outside the channel
# of a read port, where only that port's capture registers may lie.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set column_boxes [dict create]
foreach column {west east} names [list $west_column $east_column] {
  set boxes {}
  foreach name $names {
    set macro [$block findInst $name.u_macro]
    if {$macro eq "NULL"} {
      fail "macro $name.u_macro not found"
    }
    set box [$macro getBBox]
    lappend boxes [list $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
  }
  dict set column_boxes $column [lsort -real -decreasing -index 2 $boxes]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regsub {\.u_macro$} [$inst getName] {}] ni [concat $west_column $east_column]} {
    fail "macro [$inst getName] is in neither column of flow/settings.tcl"
  }
}

proc region_of {x y} {
  global column_boxes macro_halo channel_rows row_height
  dict for {column boxes} $column_boxes {
    foreach box $boxes {
      lassign $box name x0 y0 x1 y1
      if {$x > $x0 - $macro_halo && $x < $x1 + $macro_halo && $y > $y0 - $macro_halo && $y < $y1 + $macro_halo} {
        return "halo $name"
      }
    }
  }
  set west [lindex [dict get $column_boxes west] 0]
  set east [lindex [dict get $column_boxes east] 0]
  if {$x <= [lindex $west 3] + $macro_halo} {
    set column west
  } elseif {$x >= [lindex $east 1] - $macro_halo} {
    set column east
  } else {
    return spine
  }
  set boxes [dict get $column_boxes $column]
  foreach box $boxes next [lrange $boxes 1 end] {
    lassign $box name x0 y0
    set floor [expr {$next eq {} ? $y0 - 2 * $macro_halo - $channel_rows * $row_height : [lindex $next 4]}]
    if {$y < $y0 && $y >= $floor} {
      return "channel $name"
    }
  }
  return "band $column"
}

set group_regions [dict create]
set region_counts [dict create]
dict for {group cells} $groups {
  set found {}
  dict for {kind inst} $cells {
    if {$kind eq "flop"} continue
    lappend found [region_of {*}[centre $inst]]
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    miss "group g$group lies in [join $found { and }]"
  } elseif {[string match halo* [lindex $found 0]]} {
    miss "group g$group lies in the [lindex $found 0]"
  }
  set region [join $found +]
  dict set group_regions $group $region
  if {![dict exists $cells flop] && !([lindex $region 0] eq "channel" && [lindex $region 1] in $sram_read_ports)} {
    miss "group g$group has no flop outside the channel of a read port"
  }
  dict incr region_counts [lindex $region 0]
  lassign [group_centre $cells] x y
  set flop [expr {[dict exists $cells flop] ? [dict get $cells flop] : {}}]
  set flop_text [expr {$flop eq {} || ![dict exists $flop_domains [$flop getName]] ? "no flop" :
                       [format "flop %s %.0f um away" [dict get $flop_domains [$flop getName]] \
                        [expr {abs([lindex [centre $flop] 0] - $x) + abs([lindex [centre $flop] 1] - $y)}]]}]
  puts [format "SPARES group g%s at (%.0f, %.0f): %s, %s" $group $x $y $region $flop_text]
}
puts "SPARES groups by region: [join [lmap {region count} $region_counts {format "%s %d" $region $count}] {, }]"

# INVENTORY
set out [open $::env(SPARES_INVENTORY) w]
puts $out "# Generated by checks/spares.tcl (make check-spares) from [file tail $::env(CHECK_ODB)]; do not edit."
set columns "%-6s %-6s %-24s %9s %9s  %-40s %-5s %s"
puts $out [format $columns kind domain instance x_um y_um clock_net chain region]
dict for {group cells} $groups {
  set region [string map {" " :} [dict get $group_regions $group]]
  foreach kind $kinds {
    if {![dict exists $cells $kind]} continue
    set inst [dict get $cells $kind]
    lassign [centre $inst] x y
    set domain -
    set clock -
    set chain -
    if {$kind eq "flop"} {
      set name [$inst getName]
      if {[dict exists $flop_domains $name]} {
        set domain [dict get $flop_domains $name]
        set clock [lindex [dict get $flop_leaf $name] 0]
      }
      if {[dict exists $chain_of $name]} {
        set chain [dict get $chain_of $name]
      }
    }
    puts $out [format $columns [regsub {_\d+$} $kind {}] $domain [$inst getName] [format %.2f $x] [format %.2f $y] \
               $clock $chain $region]
  }
}
set crossing_cells 0
dict for {number cells} $crossings {
  dict for {kind inst} $cells {
    lassign [centre $inst] x y
    set name [$inst getName]
    set domain [expr {[dict exists $crossing_domains $name] ? [dict get $crossing_domains $name] : "-"}]
    set clock [expr {[dict exists $flop_leaf $name] ? [lindex [dict get $flop_leaf $name] 0] : "-"}]
    set chain [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : "-"}]
    puts $out [format $columns $kind $domain $name [format %.2f $x] [format %.2f $y] $clock $chain \
               [string map {" " :} [region_of $x $y]]]
    incr crossing_cells
  }
}
close $out
puts "SPARES inventory of [expr {$total_cells + $crossing_cells}] cells written to $::env(SPARES_INVENTORY)"

# VERDICT
if {$status} {
  exit 1
}
puts "SPARES PASS"
exit 0
