set input $::env(FLOW_DIR)/spares.odb
source flow/load.tcl

set block [ord::get_db_block]
set scan_masters [dict values $scan_swap]

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Returns the net on the pin, made under the given name if the pin has none.
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# DOMAINS
# A flop belongs to the clock that reaches it in the functional mode.
set_mode func
set domain [dict create]
foreach {clock chains} $scan_chains {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[dict exists $domain $inst]} {
      error "SCAN [$inst getName] is clocked by [dict get $domain $inst] and $clock"
    }
    dict set domain $inst $clock
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain $inst]} {
    error "SCAN [$inst getName] is reached by none of the clocks"
  }
}

# SEGMENTS
# A flop whose Q feeds only the D pin of another flop of its clock is followed by that flop in the chain.
set next [dict create]
set taken [dict create]
dict for {inst clock} $domain {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm Q]]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set follower [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $follower]} continue
  if {[dict get $domain $follower] ne $clock} continue
  dict set next $inst $follower
  dict set taken $follower 1
}
set segments [dict create]
dict for {inst clock} $domain {
  if {[dict exists $taken $inst]} continue
  set segment [list $inst]
  while {[dict exists $next [lindex $segment end]]} {
    lappend segment [dict get $next [lindex $segment end]]
  }
  dict lappend segments $clock $segment
}

# SYNCHRONIZERS
# Both synchronizer modules name their first register first_stage. Each first stage must be followed in
# its chain by the flop that its Q feeds, so that the stage feeds no other flop and no chain ends on it.
set first_stage [dict create]
dict for {inst clock} $domain {
  if {![string match *.first_stage* [$inst getName]]} continue
  if {![dict exists $next $inst]} {
    error "SCAN [$inst getName] feeds no second stage of its own clock alone"
  }
  dict set first_stage $inst 1
}
puts "SCAN [dict size $first_stage] synchronizer first stages, each followed by its second stage"

# ORDER
# Flops that share a clock gate come in a row, so that most scan hops stay on one clock leaf and need no
# hold repair at fast. The gates' groups, and tiles of the few nets too large for one leaf, are ordered by
# location in bands one channel high that run west and east in turn.
set band [expr {$channel_rows * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set tile [expr {3 * $band}]
set group_limit 16                     ;# flops on a clock net that still form one group

proc band_key {x y} {
  global band
  set row [expr {int($y / $band)}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

proc clock_net {inst} {
  [[$inst findITerm CLK] getNet] getName
}

set orders [dict create]
foreach {clock chains} $scan_chains {
  set net_flops [dict create]
  foreach segment [dict get $segments $clock] {
    foreach inst $segment {
      dict incr net_flops [clock_net $inst]
    }
  }
  set groups [dict create]
  foreach segment [dict get $segments $clock] {
    set net [clock_net [lindex $segment 0]]
    lassign [location [lindex $segment 0]] x y
    set group $net
    if {[dict get $net_flops $net] > $group_limit} {
      set group [list $net [expr {int($y / $band)}] [expr {int($x / $tile)}]]
    }
    dict lappend groups $group [list $x $y $segment]
  }
  set keyed {}
  dict for {group members} $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend keyed [concat [band_key $cx $cy] [list $members]]
  }

  # Within a group each segment starts nearest to where the one before it ended.
  set order {}
  set here {0 0}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set members [lindex $item 2]
    while {[llength $members]} {
      set nearest 0
      set best Inf
      set index 0
      foreach member $members {
        set distance [expr {abs([lindex $member 0] - [lindex $here 0]) + abs([lindex $member 1] - [lindex $here 1])}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
        incr index
      }
      set segment [lindex $members $nearest 2]
      set members [lreplace $members $nearest $nearest]
      lappend order {*}$segment
      set here [location [lindex $segment end]]
    }
  }
  dict set orders $clock $order

  set hops 0
  set changes 0
  set wire 0.0
  foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
    incr hops
    incr changes [expr {[clock_net $launch] ne [clock_net $capture]}]
    lassign [location $launch] x0 y0
    lassign [location $capture] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts [format "SCAN %s: %d flops in %d clock groups, %d of %d hops change clock net, %.0f um from flop to flop" \
        $clock [llength $order] [dict size $groups] $changes $hops $wire]
}

# BALANCE
# Each domain's order is cut into chains whose lengths differ by at most one flop. A cut may fall inside a
# shift segment, whose next flop then takes the chain's scan input on SCD. A cut that would part a first
# stage from its second moves the pair one place: the flop before it goes behind, or the flop after it
# ahead.
set chain_flops [dict create]
foreach {clock chains} $scan_chains {
  set order [dict get $orders $clock]
  set total [llength $order]
  set count [llength $chains]
  set start 0
  set index 0
  foreach chain $chains {
    set length [expr {$total / $count + ($index < $total % $count)}]
    incr index
    set cut [expr {$start + $length}]
    if {$cut < $total && [dict exists $first_stage [lindex $order $cut-1]]} {
      set before [lindex $order $cut-2]
      set after [lindex $order $cut+1]
      if {$cut - 2 >= $start && ![dict exists $first_stage $before] &&
          ($cut - 3 < 0 || ![dict exists $first_stage [lindex $order $cut-3]])} {
        set order [lreplace $order $cut-2 $cut [lindex $order $cut-1] [lindex $order $cut] $before]
      } elseif {$cut + 1 < $total && ![dict exists $first_stage $after]} {
        set order [lreplace $order $cut-1 $cut+1 $after [lindex $order $cut-1] [lindex $order $cut]]
      } else {
        error "SCAN chain $chain cannot end beside [[lindex $order $cut-1] getName]"
      }
    }
    dict set chain_flops $chain [lrange $order $start $cut-1]
    set start $cut
  }
  set lengths [lmap chain $chains {llength [dict get $chain_flops $chain]}]
  puts [format "SCAN %s: %d chains of %d to %d flops" $clock $count [tcl::mathfunc::min {*}$lengths] \
        [tcl::mathfunc::max {*}$lengths]]
}
foreach inst [dict keys $first_stage] {
  dict for {chain flops} $chain_flops {
    set position [lsearch -exact $flops $inst]
    if {$position < 0} continue
    if {[lindex $flops $position+1] ne [dict get $next $inst]} {
      error "SCAN [$inst getName] is not followed by its second stage on chain $chain"
    }
  }
}

# STITCHING
# scan_in feeds the first SCD of each chain, every Q feeds the next SCD, and the last Q drives scan_out in
# place of the tie cell that held it low.
set scan_en [[$block findBTerm scan_en] getNet]
dict for {chain flops} $chain_flops {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set source [$port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $source
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] connect $scan_en
    set source [pin_net [$inst findITerm Q] "scan_q_[$inst getId]"]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set held [$port getNet]
  set ties [lmap iterm [$held getITerms] {$iterm getInst}]
  if {[llength $ties] != 1 || [[[lindex $ties 0] getMaster] getName] ne "sg13g2_tielo"} {
    error "SCAN scan_out\[$chain\] is not held low by a tie cell of its own"
  }
  odb::dbInst_destroy [lindex $ties 0]
  $port disconnect
  odb::dbNet_destroy $held
  $port connect $source
  lassign [location [lindex $flops 0]] x0 y0
  lassign [location [lindex $flops end]] x1 y1
  puts [format "SCAN chain %d: %s, %d flops, first at (%.0f, %.0f), last at (%.0f, %.0f)" \
        $chain [dict get $domain [lindex $flops 0]] [llength $flops] $x0 $y0 $x1 $y1]
}

# TEST ENABLES
# Clock gates that synthesis inferred have their test enable tied low: scan_en takes it over.
set gates [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]}}]
foreach inst $gates {
  set enable [$inst findITerm SCE]
  set held [$enable getNet]
  if {$held eq $scan_en} continue
  $enable disconnect
  $enable connect $scan_en
  if {$held ne "NULL" && [llength [$held getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$held getITerms] 0] getInst]
    odb::dbNet_destroy $held
  }
}

write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
