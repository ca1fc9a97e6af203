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
# Synchronizer stages stay together, so that no chain ends on a first stage and no stage feeds a stranger.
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

# ORDER
# Segments are ordered by location, in bands one channel high that run west and east in turn, and the
# order is cut into the domain's chains of nearly equal length.
set band [expr {$channel_rows * [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set chain_flops [dict create]
foreach {clock chains} $scan_chains {
  set keyed {}
  foreach segment [dict get $segments $clock] {
    lassign [location [lindex $segment 0]] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $segment]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  set total [tcl::mathop::+ {*}[lmap segment $ordered {llength $segment}]]
  set count [llength $chains]
  set index 0
  set filled 0
  foreach chain $chains {
    dict set chain_flops $chain {}
  }
  foreach segment $ordered {
    set chain [lindex $chains $index]
    dict set chain_flops $chain [concat [dict get $chain_flops $chain] $segment]
    incr filled [llength $segment]
    if {$index < $count - 1 && $filled >= ($index + 1) * $total / double($count)} {
      incr index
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
