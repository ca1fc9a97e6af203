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
# Each with its place, domain, clock branch and reset net, and apart from them the registers that take an
# SRAM's read data, against whose clock a core read port's clock is tuned.
set captures [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $macro} {
        dict set captures [$load getInst] 1
      }
    }
  }
}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [$inst findITerm GCLK] ne "NULL"} continue
  lassign [clock_branch [[$inst findITerm CLK] getNet]] branch domain
  set reset [$inst findITerm RESET_B]
  set reset_net [expr {$reset eq "NULL" ? "NULL" : [$reset getNet]}]
  lappend registers [list {*}[centre $inst] $domain $branch $reset_net]
}

# BRANCH SINKS
# The tree builder clusters the sinks of each clock net by place. The sinks that a spare flop can share
# a leaf with are the registers clocked straight from a branch net and the leaf clock gates on it, each
# gate where the clock tree stage will move it, at the centre of its registers. Read capture registers
# are left out.
set branch_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [dict exists $captures $inst]} continue
  if {[string match u_clock_reset.u_*_gate.u_cell [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  lassign [clock_branch $net] branch domain
  if {$branch ne $net} continue
  set place [centre $inst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {[$sink findITerm GCLK] ne "NULL" || ![[$sink getMaster] isSequential]} {
        set xs {}
        break
      }
      lassign [centre $sink] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  lappend branch_sinks [concat $place $domain $branch]
}

set domains [dict keys $spare_flop_minimum]
foreach domain $domains {
  set domain_registers($domain) [lmap register $registers {
    expr {[lindex $register 2] eq $domain ? $register : [continue]}
  }]
  if {![llength $domain_registers($domain)]} {
    error "SPARE no register in domain $domain"
  }
}

# GRID
# The spine between the macro columns gets a grid of equal strips no wider than spare_pitch each way, a
# group at each strip's centre. The channel below each macro gets one row of groups along its middle, in
# strips of the macro's width. The band under the columns gets none of its own: its few registers lie
# next to the lowest channels. Points with no register within spare_pitch are dropped.
proc strips {low high pitch} {
  set count [expr {int(ceil(($high - $low) / double($pitch)))}]
  set width [expr {($high - $low) / $count}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [expr {$low + $width * ($index + 0.5)}]
  }
  return $centres
}

set west_edge [lindex $core_box 0]
set east_edge [lindex $core_box 2]
set channel_height [expr {$channel_rows * $row_height}]
set points {}
foreach name [concat $west_column $east_column] {
  set macro [$block findInst $name.u_macro]
  if {$macro eq "NULL"} {
    error "SPARE macro $name.u_macro not found"
  }
  lassign [box_microns [$macro getBBox]] x0 y0 x1 y1
  if {$name in $west_column} {
    set west_edge [expr {max($west_edge, $x1 + $macro_halo)}]
  } else {
    set east_edge [expr {min($east_edge, $x0 - $macro_halo)}]
  }
  set y [expr {$y0 - $macro_halo - $channel_height / 2}]
  foreach x [strips $x0 $x1 $spare_pitch] {
    lappend points [list $x $y]
  }
}
foreach x [strips $west_edge $east_edge $spare_pitch] {
  foreach y [strips [lindex $core_box 1] [lindex $core_box 3] $spare_pitch] {
    lappend points [list $x $y]
  }
}
set candidates [llength $points]
set points [lmap point $points {
  lassign $point px py
  set near 0
  foreach register $registers {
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
# The logic cells and ties of a group sit side by side in the row under the point, centred on it. A flop
# that stays beside its group sits in the row above, or below at the core's top.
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
set tie_master [$db findMaster $spare_tie]
set flop_master [$db findMaster $spare_flop]
set row_width 0.0
foreach master [concat [dict values $spare_logic] [lrepeat $spare_ties $spare_tie]] {
  set row_width [expr {$row_width + [ord::dbu_to_microns [[$db findMaster $master] getWidth]]}]
}
set row_count [llength [$block getRows]]
set kinds $logic_kinds
for {set index 0} {$index < $spare_ties} {incr index} {
  lappend kinds tie_$index
}

# FLOP DOMAINS
# A group holds one flop for three domains, so the flops are shared out to keep the distance from every
# register to a flop of its own domain small. A flop of a domain takes the branch of the domain's branch
# sink nearest to its group. It sits beside its group where that sink lies within spare_flop_share, and
# else beside the sink, so that its clock wire stays short. A domain whose nearest sink lies more than
# spare_pitch away takes no flop of that group. With flops beside their groups and the wires from their
# leaves, one core read port left its lead band.
#
# For a trial distance, the uncovered register with the fewest free groups within that distance is taken
# first, and the one of those groups that covers most uncovered registers of its domain gets a flop of
# that domain. The smallest distance at which every register is covered is searched to 5 um. Domains
# below their minimum then take the free group nearest to their register furthest from their flops, and
# every group left takes the domain of its nearest branch sink.
set groups [llength $points]
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $points $group] px py
  set row [row_at $py]
  set flop_row [expr {$row + 1 < $row_count ? $row + 1 : $row - 1}]
  set gy [expr {[lindex $core_box 1] + ($flop_row + 0.5) * $row_height}]
  set nearest_domain($group) {}
  foreach domain $domains {
    set best {}
    foreach sink $branch_sinks {
      lassign $sink x y sink_domain branch
      if {$sink_domain ne $domain} continue
      set gap [expr {abs($px - $x) + abs($gy - $y)}]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $x $y $branch]
      }
    }
    if {$best eq {}} {
      error "SPARE no register or clock gate on a branch net of $domain"
    }
    lassign $best gap x y branch
    set flop_branch($group,$domain) $branch
    set flop_gap($group,$domain) $gap
    if {$gap <= $spare_flop_share} {
      set flop_place($group,$domain) [list $px $gy]
    } else {
      set flop_place($group,$domain) [list $x $y]
    }
    if {$nearest_domain($group) eq {} || $gap < [lindex $nearest_domain($group) 0]} {
      set nearest_domain($group) [list $gap $domain]
    }
  }
}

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
      lassign $flop_place($index,$domain) fx fy
      set gap [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$owner eq {} && $flop_gap($index,$domain) <= $spare_pitch && ($best eq {} || $gap < [lindex $best 0])} {
        set best [list $gap $index]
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
  if {[lindex $owners $group] eq {}} {
    lset owners $group [lindex $nearest_domain($group) 1]
  }
}
foreach domain $domains {
  lassign [lindex [lsort -real -decreasing -index 0 [flop_distances $domain]] 0] worst x y
  puts [format "SPARE flops of %s: %d, every %s register within %.0f um of one, the furthest at (%.0f, %.0f)" \
        $domain [llength [lsearch -all -exact $owners $domain]] $domain $worst $x $y]
}

# GROUPS
set inputs {}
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
lappend inputs flop D
if {[llength $inputs] / 2 > $spare_ties * $spare_tie_fanout} {
  error "SPARE [expr {[llength $inputs] / 2}] tied inputs, more than $spare_ties ties of $spare_tie_fanout"
}

set cells 0
set area 0.0
set group 0
foreach point $points owner $owners {
  lassign $point px py
  lassign $flop_place($group,$owner) fx fy
  set tag [format "g%03d" $group]
  set row [row_at $py]
  set x [expr {$px - $row_width / 2}]
  set made [dict create]

  # Logic and ties
  foreach kind $kinds {
    set master [expr {[string match tie_* $kind] ? $tie_master : [$db findMaster [dict get $spare_logic $kind]]}]
    set inst [odb::dbInst_create $block $master ${spare_prefix}${tag}_$kind]
    place_cell $inst $x $row FIRM
    dict set made $kind $inst
    set x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
  }
  set ties {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set net [odb::dbNet_create $block ${spare_prefix}net_${tag}_tie_$index]
    [[dict get $made tie_$index] findITerm L_LO] connect $net
    lappend ties $net
  }

  # Flop on its branch, reset with the domain's own synchronizer
  set flop [odb::dbInst_create $block $flop_master ${spare_prefix}${tag}_flop]
  place_cell $flop [expr {$fx - [ord::dbu_to_microns [$flop_master getWidth]] / 2}] [row_at $fy] PLACED
  dict set made flop $flop
  set reset {}
  foreach register $domain_registers($owner) {
    lassign $register rx ry domain branch reset_net
    set gap [distance $fx $fy $rx $ry]
    if {$reset_net ne "NULL" && ($reset eq {} || $gap < [lindex $reset 0]) &&
        [reset_source $reset_net] eq "u_clock_reset.u_${owner}_reset.scan_bypass"} {
      set reset [list $gap $reset_net]
    }
  }
  if {$reset eq {}} {
    error "SPARE no register of $owner on its own reset for $tag"
  }
  [$flop findITerm CLK] connect $flop_branch($group,$owner)
  [$flop findITerm RESET_B] connect [lindex $reset 1]

  # Ties, in the order of the inputs
  set index 0
  foreach {kind pin} $inputs {
    [[dict get $made $kind] findITerm $pin] connect [lindex $ties [expr {$index / $spare_tie_fanout}]]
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
  puts [format "Group %s at (%.0f, %.0f): flop of %s on %s at (%.0f, %.0f)" $tag $px $py $owner \
        [$flop_branch($group,$owner) getName] $fx $fy]
  incr group
}
puts [format "SPARE %d groups, %d cells, %.1f um2" $group $cells $area]

# The reset nets are still unbuffered here, so timing is first reported after detailed placement.
report_design_area

write_db $results/spares.odb
write_def $results/spares.def
