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
              spare_reach spare_flop_reach scan_chains} {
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

# CONNECTION TABLE
# At the ECO level SPARES_TABLE names the gate-level patch (columns instance kind group pin before after,
# '-' for an open pin). Each pin it lists must sit on its 'after' net and is exempt from the spare rules
# below, and a tie may drive the pins that the table moves onto its net. Every other spare pin is judged
# as at the base level.
set table [dict create]
if {[info exists ::env(SPARES_TABLE)] && $::env(SPARES_TABLE) ne ""} {
  if {[catch {open $::env(SPARES_TABLE)} channel]} {
    fail "cannot read $::env(SPARES_TABLE)"
  }
  set header 0
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {!$header} {
      if {$fields ne {instance kind group pin before after}} {
        fail "$::env(SPARES_TABLE):$line_number: header is not 'instance kind group pin before after'"
      }
      set header 1
      continue
    }
    if {[llength $fields] != 6} {
      fail "$::env(SPARES_TABLE):$line_number: [llength $fields] fields, not 6"
    }
    lassign $fields name kind group pin before after
    if {[dict exists $table [list $name $pin]]} {
      fail "$::env(SPARES_TABLE):$line_number: $name/$pin listed twice"
    }
    dict set table [list $name $pin] $after
  }
  close $channel
  if {![dict size $table]} {
    fail "$::env(SPARES_TABLE) lists no connection"
  }
  puts "SPARES connection table $::env(SPARES_TABLE): [dict size $table] pins"
}

proc listed {inst pin} {
  dict exists $::table [list [$inst getName] $pin]
}

proc plain {name} {
  string map {\\ {}} $name
}

# A pin that the table moves onto a net
proc moved_onto {iterm net} {
  set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  expr {[dict exists $::table $key] && [dict get $::table $key] eq [plain [$net getName]]}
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
dict for {group cells} $groups {
  foreach kind $kinds {
    if {![dict exists $cells $kind]} {
      miss "group g$group has no $kind"
    }
  }
}

# TABLE PINS
set table_spares 0
dict for {key after} $table {
  lassign $key name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "$name of the connection table is not in the layout"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    miss "$name has no pin $pin"
    continue
  }
  set net [$iterm getNet]
  set found [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
  if {$found ne $after} {
    miss "$name/$pin is on $found, the connection table says $after"
  }
  if {[spare $inst]} {
    incr table_spares
  }
}
if {[dict size $table]} {
  puts "SPARES connection table: $table_spares spare pins and [expr {[dict size $table] - $table_spares}] other pins checked"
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
      if {[listed $inst [[$iterm getMTerm] getName]]} continue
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
          if {[moved_onto $other $net]} continue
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
    expr {[$other isInputSignal] && ![moved_onto $other $net] ? $other : [continue]}}]}]
  if {[llength $loads] != 1 || [lindex $loads 0] ne [[dict get $cells flop] findITerm D] || [llength [$net getBTerms]]} {
    miss "$name drives more than its flop's D"
  } elseif {![$net isDoNotTouch]} {
    miss "tie net [$net getName] is not dont_touch"
  }
}

# FLOPS
# Clock through buffers to a root gate or mux and never through a leaf gate, a leaf net shared with
# ordinary registers (a leaf of clock gates alone runs about 0.5 ns early), the domain's own reset
# through its tree, D on a tie of the group, SCE on the scan_en tree and the flop in a chain of its
# domain.
set flop_domains [dict create]
set flop_leaf [dict create]
set alone 0
set with_registers 0
set with_gates 0
set longest [list 0.0 {} {}]
set entries {}
dict for {group cells} $groups {
  if {[dict exists $cells flop]} {
    lappend entries [list [dict get $cells flop] "_g${group}_tie_\\d+\$" grid]
  }
}
dict for {number cells} $crossings {
  if {[dict exists $cells flop]} {
    lappend entries [list [dict get $cells flop] "_x${number}_tie\$" crossing]
  }
}
set crossing_domains [dict create]
set crossing_sources [dict create]
foreach entry $entries {
  lassign $entry flop tie_pattern origin
  set name [$flop getName]

  # A flop that the table moves off its clock is judged by the table alone on that pin.
  set domain {}
  set root_name {}
  if {![listed $flop CLK]} {
    lassign [clock_root [[$flop findITerm CLK] getNet]] root leaf
    set root_name [expr {$root eq {} ? "" : [$root getName]}]
    if {$root_name ni $roots} {
      miss "$name/CLK reaches [expr {$root eq {} ? $leaf : $root_name}] through clock buffers, not a root gate or clock mux"
      continue
    }
    set domain [root_domain $root_name]
    if {$origin eq "grid"} {
      dict set flop_domains $name $domain
    } else {
      dict set crossing_domains $name $domain
    }
    set sinks 0
    set gates 0
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [spare $inst] ||
          [[$inst getMaster] getType] eq "BLOCK"} continue
      if {[$inst findITerm GCLK] eq "NULL"} {
        incr sinks
      } else {
        incr gates
      }
    }
    if {$sinks} {
      incr with_registers
    } elseif {$gates} {
      miss "$name shares leaf net [$leaf getName] with clock gates alone"
      incr with_gates
    } else {
      miss "$name is alone on leaf net [$leaf getName]"
      incr alone
    }
    dict set flop_leaf $name [list [$leaf getName] $sinks $gates]
    set source [driver $leaf]
    if {$source ne {}} {
      lassign [[$flop findITerm CLK] getAvgXY] found x y
      lassign [$source getAvgXY] found sx sy
      set span [ord::dbu_to_microns [expr {abs($x - $sx) + abs($y - $sy)}]]
      if {$span > [lindex $longest 0]} {
        set longest [list $span $name [$leaf getName]]
      }
    }
  }

  # A grid flop takes its domain's own reset, a crossing flop the reset of the synchronizer beside it.
  set reset [$flop findITerm RESET_B]
  set source [expr {[$reset getNet] eq "NULL" ? {} : [source_of [$reset getNet]]}]
  if {[listed $flop RESET_B]} {
    # as the table says
  } elseif {$origin eq "grid"} {
    set bypass u_clock_reset.u_${domain}_reset.scan_bypass
    if {$source eq {} || [string match *dbBTerm* $source] || [[$source getInst] getName] ne $bypass} {
      miss "$name/RESET_B is not on the reset tree of $bypass"
    }
  } elseif {$source eq {} || [string match *dbBTerm* $source] || ![string match *.scan_bypass [[$source getInst] getName]]} {
    miss "$name/RESET_B is on no reset tree"
  } else {
    dict lappend crossing_sources [list $root_name [[$source getInst] getName]] [concat $name [centre $flop]]
  }

  set data [[$flop findITerm D] getNet]
  set source [expr {$data eq "NULL" ? {} : [driver $data]}]
  if {[listed $flop D]} {
    # as the table says
  } elseif {$source eq {} || ![regexp $tie_pattern [[$source getInst] getName]] ||
      [[[$source getInst] getMaster] getName] ne $spare_tie} {
    miss "$name/D is not on a low tie of its own"
  }

  set enable [[$flop findITerm SCE] getNet]
  set source [expr {$enable eq "NULL" ? {} : [source_of $enable]}]
  if {![listed $flop SCE] && ($source eq {} || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en")} {
    miss "$name/SCE is not on the scan_en tree"
  }

  if {[listed $flop SCD] || [listed $flop Q]} {
    # as the table says
  } elseif {![dict exists $chain_of $name]} {
    miss "$name is in no scan chain"
  } elseif {$domain ne {} && [dict get $chain_of $name] ni [dict get $scan_chains $domain]} {
    miss "$name of $domain is in chain [dict get $chain_of $name]"
  }
  set q_n [$flop findITerm Q_N]
  if {$q_n ne "NULL" && ![listed $flop Q_N] && [$q_n getNet] ne "NULL" && [llength [[$q_n getNet] getITerms]] > 1} {
    miss "$name/Q_N is loaded"
  }
  set loads [expr {[listed $flop Q] || [[$flop findITerm Q] getNet] eq "NULL" ? {} : [loads_of [[$flop findITerm Q] getNet]]}]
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
puts [format "SPARES leaf nets of %d spare flops: %d with registers, %d with clock gates alone, %d with no other sink" \
      [expr {[dict size $flop_domains] + [dict size $crossing_domains]}] $with_registers $with_gates $alone]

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
  lassign [clock_root [[$inst findITerm CLK] getNet]] root
  if {![dict exists $synchronizers $synchronizer]} {
    dict set synchronizers $synchronizer [list [list [expr {$root eq {} ? "" : [$root getName]}] \
                                                     [[$source getInst] getName]] {*}[centre $inst]]
  }
}
if {![dict size $synchronizers]} {
  fail "no synchronizer on a reset tree found"
}
set served 0
set used {}
set farthest 0.0
dict for {synchronizer entry} $synchronizers {
  lassign $entry key x y
  set best {}
  foreach candidate [expr {[dict exists $crossing_sources $key] ? [dict get $crossing_sources $key] : {}}] {
    lassign $candidate name fx fy
    set gap [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$name ni $used && $gap <= $crossing_reach && ($best eq {} || $gap < [lindex $best 1])} {
      set best [list $name $gap]
    }
  }
  if {$best eq {}} {
    miss "synchronizer $synchronizer has no crossing spare of its own on [lindex $key 0] and [lindex $key 1]\
          within $crossing_reach um"
    continue
  }
  lappend used [lindex $best 0]
  set farthest [expr {max($farthest, [lindex $best 1])}]
  incr served
}
set by_domain [lmap domain {core pix ring} {
  format "%s %d" $domain [llength [lsearch -all -exact [dict values $crossing_domains] $domain]]
}]
puts [format "SPARES %d crossing flops (%s), %d of %d synchronizers on a reset tree served, the farthest %.0f um\
      from its first stage" [dict size $crossing_domains] [join $by_domain ", "] $served [dict size $synchronizers] \
      $farthest]
puts [format "SPARES furthest spare flop from its leaf buffer: %s, %.0f um from the driver of %s" \
      [lindex $longest 1] [lindex $longest 0] [lindex $longest 2]]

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
  set worst [lindex [worst_distance $registers $places] 0]
  puts [format "SPARES %-6s %4d cells %9.1f um2, every register within %5.1f um (limit %.0f um)" $family \
        [dict get $count_by_kind $family] [dict get $area_by_kind $family] $worst $spare_reach]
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

# INVENTORY
# With a connection table the inventory gains a column that marks the spares the table uses, so that the
# base level's inventory keeps its form.
set used_spares [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]]
proc inventory_line {out name line} {
  if {[dict size $::table]} {
    set use [expr {$name eq "instance" ? "eco" : ($name in $::used_spares ? "used" : "-")}]
    set line [format "%-94s %s" $line $use]
  }
  puts $out $line
}

set out [open $::env(SPARES_INVENTORY) w]
puts $out "# Generated by checks/spares.tcl (make check-spares) from [file tail $::env(CHECK_ODB)]; do not edit."
if {[dict size $table]} {
  puts $out "# Column eco: the spares that $::env(SPARES_TABLE) connects."
}
inventory_line $out instance [format "%-6s %-6s %-24s %9s %9s  %-28s %s" kind domain instance x_um y_um clock_net chain]
dict for {group cells} $groups {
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
    inventory_line $out [$inst getName] [format "%-6s %-6s %-24s %9.2f %9.2f  %-28s %s" [regsub {_\d+$} $kind {}] \
                                         $domain [$inst getName] $x $y $clock $chain]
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
    inventory_line $out $name [format "%-6s %-6s %-24s %9.2f %9.2f  %-28s %s" $kind $domain $name $x $y $clock $chain]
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
