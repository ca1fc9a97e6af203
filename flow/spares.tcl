set input $::env(FLOW_DIR)/global_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]

proc box_microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc centre {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc distance {x0 y0 x1 y1} {
  expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# CLOCK BRANCHES
# A register's branch is the net that its clock reaches through leaf clock gates and buffers: a root gate's
# output or the net of a root mux, which is the ungated branch of its clock.
proc clock_branch {net} {
  while {[set driver [net_driver $net]] ne {}} {
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && ![string match u_clock_reset.u_*_gate.u_cell [$driver getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$driver eq {} || ![regexp {^u_clock_reset\.u_(\w+)_(gate|mux)\.u_cell$} [$driver getName] -> unit]} {
    error "SPARE clock net [$net getName] reaches no root gate or clock mux"
  }
  list $net [expr {$unit in {pix ring} ? $unit : "core"}]
}

# The instance that drives a net through buffers
proc reset_source {net} {
  while {[set driver [net_driver $net]] ne {} && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
  }
  expr {$driver eq {} ? "" : [$driver getName]}
}

# REGISTERS
# Each with its place, domain, clock net, reset net if it is the domain's own, and whether a leaf clock
# gate stands between it and its branch. The registers that take an SRAM's read data host no spare flop,
# since a core read port's clock is tuned against theirs, and those of a core read port count at the place
# under their DOUT pin, where detailed placement will put them.
set captures [dict create]
set capture_spots {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $macro} {
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set place [expr {[regsub {\.u_macro$} [$macro getName] {}] in $sram_read_ports ?
                         [list $x [expr {$y - $macro_halo - $row_height / 2}]] : [centre [$load getInst]]}]
        dict set captures [$load getInst] $place
        lappend capture_spots [list $x $y [[[$load getInst] findITerm CLK] getNet]]
      }
    }
  }
}

set domains [dict keys $spare_flop_minimum]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [$inst findITerm GCLK] ne "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  lassign [clock_branch $clock] branch domain
  set reset [$inst findITerm RESET_B]
  set reset_net [expr {$reset eq "NULL" ? "NULL" : [$reset getNet]}]
  if {$reset_net ne "NULL" && [reset_source $reset_net] ne "u_clock_reset.u_${domain}_reset.scan_bypass"} {
    set reset_net "NULL"
  }
  set host [expr {![dict exists $captures $inst] && ![string match *_sync.* [$inst getName]]}]
  set place [expr {[dict exists $captures $inst] ? [dict get $captures $inst] : [centre $inst]}]
  lappend registers [list {*}$place $domain $clock $reset_net [expr {$branch ne $clock}] $host $inst]
}
foreach domain $domains {
  if {![llength [lsearch -all -index 2 -exact $registers $domain]]} {
    error "SPARE no register in domain $domain"
  }
}

# GRID
# Every region gets groups of its own, so that a group's likely connections lie on its own side of a
# macro: a grid of equal strips no wider than spare_pitch each way over the spine between the columns, and
# one row along the middle of the channel below each macro in equal strips no longer than
# spare_channel_pitch. The band under each column gets rows in strips of at most 0.6 spare_pitch, one row
# for each 1.5 spare_pitch of its height, so that a group reaches the band's bottom and the rows' edges
# midway, and the channel's groups above it stand up to half a channel strip apart. Points with no
# register within spare_pitch are dropped, and band points with no register there that could host a
# spare flop, such as a band's corner under a read port's capture registers.
proc strips {low high pitch} {
  set count [expr {max(1, int(ceil(($high - $low) / double($pitch))))}]
  set width [expr {($high - $low) / $count}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [expr {$low + $width * ($index + 0.5)}]
  }
  return $centres
}

lassign $core_box core_x0 core_y0 core_x1 core_y1
set west_edge $core_x0
set east_edge $core_x1
set channel_height [expr {$channel_rows * $row_height}]
set points {}
foreach column {west east} names [list $west_column $east_column] {
  set bottom $core_y1
  foreach name $names {
    set macro [$block findInst $name.u_macro]
    if {$macro eq "NULL"} {
      error "SPARE macro $name.u_macro not found"
    }
    lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
    if {$column eq "west"} {
      set west_edge [expr {max($west_edge, $x1 + $macro_halo)}]
    } else {
      set east_edge [expr {min($east_edge, $x0 - $macro_halo)}]
    }
    set y [expr {$y0 - $macro_halo - $channel_height / 2}]
    foreach x [strips $x0 $x1 $spare_channel_pitch] {
      lappend points [list $x $y "channel $name"]
    }
    set bottom [expr {min($bottom, $y0 - $macro_halo - $channel_height)}]
    set column_box($column) [list $x0 $x1]
  }
  lassign $column_box($column) x0 x1
  if {$column eq "west"} {
    set x0 $core_x0
  } else {
    set x1 $core_x1
  }
  foreach y [strips $core_y0 $bottom [expr {1.5 * $spare_pitch}]] {
    foreach x [strips $x0 $x1 [expr {0.6 * $spare_pitch}]] {
      lappend points [list $x $y "band $column"]
    }
  }
}
foreach x [strips $west_edge $east_edge $spare_pitch] {
  foreach y [strips $core_y0 $core_y1 $spare_pitch] {
    lappend points [list $x $y spine]
  }
}
set candidates [llength $points]
set points [lmap point $points {
  lassign $point px py region
  set near 0
  foreach register $registers {
    if {[string match band* $region] && ![lindex $register 6]} continue
    if {[distance $px $py {*}[lrange $register 0 1]] <= $spare_pitch} {
      set near 1
      break
    }
  }
  expr {$near ? $point : [continue]}
}]
set points [lsort -real -index 0 $points]
set points [lsort -real -index 1 $points]
puts [format "SPARE grid: %d points, %d dropped with no register within %.0f um" [llength $points] \
      [expr {$candidates - [llength $points]}] $spare_pitch]

# PLACES
# The logic cells and ties of a group sit side by side in the row under the point, centred on it.
proc row_at {y} {
  global core_box row_height
  set index [expr {int(($y - [lindex $core_box 1]) / $row_height)}]
  expr {max(0, min($index, [llength [[ord::get_db_block] getRows]] - 1))}
}

proc place_cell {inst x row status} {
  global core_box site_width
  set row [lindex [[ord::get_db_block] getRows] $row]
  set x [expr {[lindex $core_box 0] + round(($x - [lindex $core_box 0]) / $site_width) * $site_width}]
  lassign [$row getOrigin] ox oy
  $inst setOrient [$row getOrient]
  $inst setLocation [ord::microns_to_dbu $x] $oy
  $inst setPlacementStatus $status
}

set logic_kinds [dict keys $spare_logic]
# The last tie of a group is high, the others low, and the flop's D takes the first.
proc tie_master {index} {
  global spare_tie spare_tie_high spare_ties
  [ord::get_db] findMaster [expr {$index == $spare_ties - 1 ? $spare_tie_high : $spare_tie}]
}
set flop_master [$db findMaster $spare_flop]
set row_width 0.0
foreach master [concat [dict values $spare_logic] [lrepeat $spare_ties $spare_tie]] {
  set row_width [expr {$row_width + [ord::dbu_to_microns [[$db findMaster $master] getWidth]]}]
}
set kinds $logic_kinds
for {set index 0} {$index < $spare_ties} {incr index} {
  lappend kinds tie_$index
}

# FLOP HOSTS
# A spare flop sits beside a register of its domain, its host, and takes the host's clock net before the
# tree is built, so that the tree builder clusters it with the host. It takes the reset net of the nearest
# register with the domain's own reset, since many registers have none, and the reset tree stage, which
# builds each tree anew by place, gives it a buffer of its own. No synchronizer stage is a host, and no
# register on a clock net that reaches a read capture register within spare_capture_reach of its DOUT
# pin, so that no flop joins a read port's capture leaf.
proc capture_near {clock x y} {
  global capture_spots spare_capture_reach
  foreach spot $capture_spots {
    lassign $spot sx sy net
    if {$net eq $clock && abs($sx - $x) + abs($sy - $y) <= $spare_capture_reach} {
      return 1
    }
  }
  return 0
}

# Hosts are ranked by tier and then by distance. Within spare_pitch come first the registers on a branch
# net, then those behind a leaf gate, each with at least spare_host_sinks registers of its clock net
# within spare_host_reach before those with fewer, since the tree builder may leave a flop among few
# sinks on a leaf of its own. Then come the same out to spare_flop_group_reach less the length of the
# group's row, which only a group at the core's edge needs. A domain takes a group's flop only from a host
# within spare_pitch. A group in a read port's channel with no host at all, where only that port's capture
# registers lie, has no flop, and so has a band group with no host, as in a band's corner under such a channel.
set bins [dict create]
foreach register $registers {
  lassign $register x y domain clock
  dict lappend bins $clock,[expr {int($x / $spare_host_reach)}],[expr {int($y / $spare_host_reach)}] $x $y
}

# Registers of a clock net within spare_host_reach of a place
proc sinks_near {clock x y} {
  global bins spare_host_reach
  set count 0
  set bx [expr {int($x / $spare_host_reach)}]
  set by [expr {int($y / $spare_host_reach)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key $clock,[expr {$bx + $dx}],[expr {$by + $dy}]
      if {![dict exists $bins $key]} continue
      foreach {px py} [dict get $bins $key] {
        if {abs($px - $x) + abs($py - $y) <= $spare_host_reach} {
          incr count
        }
      }
    }
  }
  return $count
}

set host_reach [expr {$spare_flop_group_reach - $row_width}]
set group 0
foreach point $points {
  lassign $point px py
  set nearest_domain($group) {}
  foreach domain $domains {
    set best {}
    foreach register $registers {
      lassign $register x y register_domain clock reset_net gated host inst
      if {$register_domain ne $domain || !$host} continue
      set gap [distance $px $py $x $y]
      if {$gap > $host_reach} continue
      if {![info exists sparse($inst)]} {
        set sparse($inst) [expr {[sinks_near $clock $x $y] < $spare_host_sinks}]
      }
      set tier [expr {($gap > $spare_pitch ? 4 : 0) + 2 * $gated + $sparse($inst)}]
      if {$best ne {} && ([lindex $best 0] < $tier || ([lindex $best 0] == $tier && [lindex $best 1] <= $gap))} continue
      if {[capture_near $clock $x $y]} continue
      set best [list $tier $gap $register]
    }
    if {$best eq {}} {
      set flop_gap($group,$domain) 1e12
      continue
    }
    lassign $best tier gap register
    set flop_host($group,$domain) $register
    set flop_gap($group,$domain) [expr {$tier < 4 ? $gap : 1e12}]
    set flop_place($group,$domain) [lrange $register 0 1]
    lassign $nearest_domain($group) best_tier best_gap
    if {$nearest_domain($group) eq {} || $tier < $best_tier || ($tier == $best_tier && $gap < $best_gap)} {
      set nearest_domain($group) [list $tier $gap $domain]
    }
  }
  if {$nearest_domain($group) eq {}} {
    lassign [lindex $point 2] kind name
    if {!($kind eq "channel" && $name in $sram_read_ports) && $kind ne "band"} {
      error [format "SPARE no host within %.0f um of the point at (%.0f, %.0f) in %s" $host_reach $px $py [lindex $point 2]]
    }
    puts [format "SPARE group at (%.0f, %.0f) in %s without a flop: no host within %.0f um" $px $py \
          [lindex $point 2] $host_reach]
  }
  incr group
}
set groups [llength $points]
set regions [dict create]
foreach point $points {
  dict incr regions [lindex [lindex $point 2] 0]
}
puts "SPARE groups by region: [join [lmap {region count} $regions {format "%s %d" $region $count}] {, }]"

# FLOP DOMAINS
# A group holds one flop for three domains, so the flops are shared out to keep the distance from every
# register to a flop of its own domain small. For a trial distance, the uncovered register with the
# fewest free groups within that distance is taken first, and the one of those groups that covers most
# uncovered registers of its domain gets a flop of that domain. The smallest distance at which every
# register is covered is searched to 5 um. Domains below their minimum then take the free group nearest
# to their register furthest from their flops, and every group left takes the domain of its best host.

# Groups within four pitches of each register, nearest first, as (distance group)
set search [expr {4 * $spare_pitch}]
set register_domains [lmap register $registers {lindex $register 2}]
set register_groups {}
foreach register $registers {
  lassign $register x y domain
  set near {}
  for {set group 0} {$group < $groups} {incr group} {
    if {$flop_gap($group,$domain) > $spare_pitch} continue
    lassign $flop_place($group,$domain) fx fy
    set gap [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$gap <= $search} {
      lappend near [list $gap $group]
    }
  }
  lappend register_groups [lsort -real -index 0 $near]
}

# Domain of each group that covers every register within the distance, or nothing where none is found
proc cover {reach} {
  global register_groups register_domains groups
  set owners [lrepeat $groups {}]
  set covers [lrepeat $groups {}]
  array set uncovered {}
  set index 0
  foreach near $register_groups {
    set within {}
    foreach item $near {
      if {[lindex $item 0] > $reach} break
      lappend within [lindex $item 1]
      lset covers [lindex $item 1] [concat [lindex $covers [lindex $item 1]] $index]
    }
    set candidates($index) $within
    set uncovered($index) 1
    incr index
  }
  while {[array size uncovered]} {
    set best {}
    foreach register [array names uncovered] {
      set free 0
      foreach group $candidates($register) {
        if {[lindex $owners $group] eq {}} {
          incr free
        }
      }
      if {!$free} {
        return {}
      }
      if {$best eq {} || $free < [lindex $best 1]} {
        set best [list $register $free]
        if {$free == 1} break
      }
    }
    set register [lindex $best 0]
    set domain [lindex $register_domains $register]
    set chosen {}
    foreach group $candidates($register) {
      if {[lindex $owners $group] ne {}} continue
      set gain 0
      foreach other [lindex $covers $group] {
        if {[info exists uncovered($other)] && [lindex $register_domains $other] eq $domain} {
          incr gain
        }
      }
      if {$chosen eq {} || $gain > [lindex $chosen 1]} {
        set chosen [list $group $gain]
      }
    }
    set group [lindex $chosen 0]
    lset owners $group $domain
    foreach other [lindex $covers $group] {
      if {[lindex $register_domains $other] eq $domain} {
        unset -nocomplain uncovered($other)
      }
    }
  }
  return $owners
}

set low 0.0
set high $search
set owners [cover $high]
if {$owners eq {}} {
  error "SPARE flops can't serve every register within $search um of its own domain"
}
while {$high - $low > 5.0} {
  set reach [expr {($low + $high) / 2}]
  set trial [cover $reach]
  if {$trial eq {}} {
    set low $reach
  } else {
    set high $reach
    set owners $trial
  }
}
puts [format "SPARE flops cover every register within %.0f um in its own domain with %d of %d groups" $high \
      [llength [lsearch -all -not -exact $owners {}]] $groups]

# Nearest flop of the domain to each of its registers
proc flop_distances {domain} {
  global registers owners flop_place
  set places {}
  set group 0
  foreach owner $owners {
    if {$owner eq $domain} {
      lappend places {*}$flop_place($group,$domain)
    }
    incr group
  }
  set result {}
  foreach register $registers {
    lassign $register x y register_domain
    if {$register_domain ne $domain} continue
    set best 1e12
    foreach {fx fy} $places {
      set best [expr {min($best, abs($fx - $x) + abs($fy - $y))}]
    }
    lappend result [list $best $x $y]
  }
  return $result
}

dict for {domain minimum} $spare_flop_minimum {
  while {[llength [lsearch -all -exact $owners $domain]] < $minimum} {
    lassign [lindex [lsort -real -decreasing -index 0 [flop_distances $domain]] 0] gap x y
    set best {}
    set index 0
    foreach owner $owners {
      if {$owner eq {} && $flop_gap($index,$domain) <= $spare_pitch} {
        lassign $flop_place($index,$domain) fx fy
        set gap [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq {} || $gap < [lindex $best 0]} {
          set best [list $gap $index]
        }
      }
      incr index
    }
    if {$best eq {}} {
      error "SPARE no group left to give domain $domain its $minimum flops"
    }
    lset owners [lindex $best 1] $domain
  }
}
for {set group 0} {$group < $groups} {incr group} {
  if {[lindex $owners $group] eq {} && $nearest_domain($group) ne {}} {
    lset owners $group [lindex $nearest_domain($group) 2]
  }
}
foreach domain $domains {
  lassign [lindex [lsort -real -decreasing -index 0 [flop_distances $domain]] 0] worst x y
  puts [format "SPARE flops of %s: %d, every %s register within %.0f um of one, the furthest at (%.0f, %.0f)" \
        $domain [llength [lsearch -all -exact $owners $domain]] $domain $worst $x $y]
}

# GROUPS
set inputs {flop D}
foreach kind $logic_kinds {
  set master [$db findMaster [dict get $spare_logic $kind]]
  if {$master eq "NULL"} {
    error "SPARE cell [dict get $spare_logic $kind] not in the libraries"
  }
  if {$kind eq "diode"} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs $kind [$mterm getName]
    }
  }
}
if {[llength $inputs] / 2 > $spare_ties * $spare_tie_fanout} {
  error "SPARE [expr {[llength $inputs] / 2}] tied inputs, more than $spare_ties ties of $spare_tie_fanout"
}

set cells 0
set area 0.0
set group 0
set gated_flops [dict create]
foreach point $points owner $owners {
  lassign $point px py region
  set tag [format "g%03d" $group]
  set row [row_at $py]
  # The row starts on a site, so that rounding never lets two neighbours overlap.
  set x [expr {[lindex $core_box 0] + round(($px - $row_width / 2 - [lindex $core_box 0]) / $site_width) * $site_width}]
  set made [dict create]

  # Logic and ties
  foreach kind $kinds {
    set master [expr {[string match tie_* $kind] ? [tie_master [string range $kind 4 end]] : \
                      [$db findMaster [dict get $spare_logic $kind]]}]
    set inst [odb::dbInst_create $block $master ${spare_prefix}${tag}_$kind]
    place_cell $inst $x $row FIRM
    dict set made $kind $inst
    set x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
  }
  set ties {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set net [odb::dbNet_create $block ${spare_prefix}net_${tag}_tie_$index]
    [[dict get $made tie_$index] findITerm [expr {$index == $spare_ties - 1 ? "L_HI" : "L_LO"}]] connect $net
    lappend ties $net
  }

  # Flop beside its host, on the host's clock net and the nearest reset net of the domain
  if {$owner ne {}} {
    lassign $flop_host($group,$owner) hx hy domain clock reset_net gated host host_inst
    if {$reset_net eq "NULL"} {
      set best {}
      foreach register $registers {
        lassign $register rx ry register_domain - other_reset
        if {$register_domain ne $owner || $other_reset eq "NULL"} continue
        set gap [distance $hx $hy $rx $ry]
        if {$best eq {} || $gap < [lindex $best 0]} {
          set best [list $gap $other_reset]
        }
      }
      if {$best eq {}} {
        error "SPARE no register of $owner on its own reset for $tag"
      }
      set reset_net [lindex $best 1]
    }
    set flop [odb::dbInst_create $block $flop_master ${spare_prefix}${tag}_flop]
    lassign [box_microns [$host_inst getBBox]] hx0 hy0 hx1 hy1
    place_cell $flop $hx1 [row_at $hy] PLACED
    dict set made flop $flop
    [$flop findITerm CLK] connect $clock
    [$flop findITerm RESET_B] connect $reset_net
    if {$gated} {
      dict lappend gated_flops $owner $tag
    }
  }

  # Ties, in the order of the inputs
  set index 0
  foreach {kind pin} $inputs {
    if {[dict exists $made $kind]} {
      [[dict get $made $kind] findITerm $pin] connect [lindex $ties [expr {$index / $spare_tie_fanout}]]
    }
    incr index
  }

  # Logic and ties are kept from repair, and so are the tie nets. The flop is left to the clock tree
  # and to hold repair.
  foreach net $ties {
    $net setDoNotTouch 1
  }
  dict for {kind inst} $made {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
  if {$owner eq {}} {
    puts [format "Group %s at (%.0f, %.0f) in %s: no flop" $tag $px $py $region]
  } else {
    puts [format "Group %s at (%.0f, %.0f) in %s: flop of %s beside %s on %s%s, %.0f um from the group" $tag $px $py \
          $region $owner [$host_inst getName] [$clock getName] [expr {$gated ? " (gated)" : ""}] \
          [distance $px $py $hx $hy]]
  }
  incr group
}
puts [format "SPARE %d groups, %d cells, %.1f um2" $group $cells $area]
foreach domain $domains {
  set tags [expr {[dict exists $gated_flops $domain] ? [dict get $gated_flops $domain] : {}}]
  puts [format "SPARE flops of %s behind a leaf clock gate: %d%s" $domain [llength $tags] \
        [expr {[llength $tags] ? " ([join $tags {, }])" : ""}]]
}

# CROSSING SPARES
# The grid gives a flop on a given branch and reset only by chance, and a new crossing bit needs its
# receiver on the branch and reset of the synchronizers beside it (a pix receiver on the ungated pix
# branch, which runs in standby). So each synchronizer on a reset tree gets one more spare flop beside its
# first stage, on that stage's clock and reset nets, with D on a tie of its own.
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.+_sync)\.first_stage} [$inst getName] -> synchronizer] && [[$inst getMaster] isSequential]} {
    dict lappend first_stages $synchronizer $inst
  }
}
set crossing 0
set tie_low [$db findMaster $spare_tie]
foreach synchronizer [lsort [dict keys $first_stages]] {
  set stage [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                     [dict get $first_stages $synchronizer]] 0]
  # The clear synchronizers have no reset, and their spare would have none to share.
  set reset [$stage findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    error "SPARE first stage [$stage getName] has no reset net"
  }
  if {![string match *.scan_bypass [reset_source [$reset getNet]]]} {
    puts "Crossing $synchronizer has no reset tree, no spare"
    continue
  }
  set tag [format "x%02d" $crossing]
  lassign [centre $stage] sx sy
  set flop [odb::dbInst_create $block $flop_master ${spare_prefix}${tag}_flop]
  place_cell $flop [expr {$sx + 10.0}] [row_at $sy] PLACED
  [$flop findITerm CLK] connect [[$stage findITerm CLK] getNet]
  [$flop findITerm RESET_B] connect [$reset getNet]
  set tie [odb::dbInst_create $block $tie_low ${spare_prefix}${tag}_tie]
  place_cell $tie [expr {$sx + 10.0 + [ord::dbu_to_microns [$flop_master getWidth]]}] [row_at $sy] PLACED
  set net [odb::dbNet_create $block ${spare_prefix}net_${tag}_tie]
  [$tie findITerm L_LO] connect $net
  [$flop findITerm D] connect $net
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  foreach inst [list $flop $tie] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
  puts [format "Crossing %s beside %s on %s" $tag [$stage getName] [[[$stage findITerm CLK] getNet] getName]]
  incr crossing
}
puts [format "SPARE %d crossing flops, %d cells in all, %.1f um2" $crossing $cells $area]

# The reset nets are still unbuffered here, so timing is first reported after detailed placement.
report_design_area

write_db $results/spares.odb
write_def $results/spares.def
