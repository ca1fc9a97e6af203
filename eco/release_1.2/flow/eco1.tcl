set input $::env(FLOW_DIR)/fill.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set results $::env(ECO_LAYOUT_DIR)
file mkdir $results

set block [ord::get_db_block]
set scenes {func_slow func_fast shift_slow shift_fast}

# START CHECK
# The patch was derived on release 1.1's routed layout. Any other start stops the stage here.
write_def $results/start.def
if {[catch {exec python3 eco/start_digest.py $results/start.def --expect eco/start.digest} message]} {
  error "ECO start: $message"
}
puts $message
file delete $results/start.def

# LOOK-UP
# Flops of the start by their register name, without the suffix that synthesis adds. The database
# keeps the brackets of a bus escaped.
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set flops [string map {\\ {}} [lindex [split [$inst getName] $] 0]] $inst
  }
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc flop {name} {
  global flops
  if {![dict exists $flops $name]} {
    error "ECO no register $name in the start"
  }
  dict get $flops $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO [$inst getName]/$pin is not connected"
  }
  return $net
}

proc q {name} {
  pin_net [flop $name] Q
}

# The flow marks the reset and scan enable trees dont_touch. The mark is lifted for the join alone.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sinks {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

# Pins of each signal net, with the cell, its master and its place.
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# Extracts the routed wires with the kit's rules and gives each corner its own copy, scaled as sign-off
# reads maximum and minimum RC.
proc extract_corners {} {
  global extraction_rules results rc_spread
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $results/eco1_nominal.spef
  set file [open $results/eco1_nominal.spef]
  set nominal [read $file]
  close $file
  foreach {corner factor} $rc_spread {
    set file [open $results/eco1_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $factor PF"]
    close $file
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $results/eco1_$corner.spef
    }
  }
  file delete $results/eco1_nominal.spef
}

# Worst setup and hold slack to the given pins in each scene, and the worst of the whole design. Returns
# the count of misses, with hold counted below eco_hold_margin.
proc report_paths {when label pins} {
  global scenes setup_margin eco_hold_margin
  set misses 0
  foreach scene $scenes {
    set line [format "ECO %-6s %-10s %-8s" $when $scene $label]
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -to $pins -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1]
      if {[llength $ends] == 0} {
        error "ECO no $kind path to the $label pins in $scene"
      }
      set worst [get_property [lindex $ends 0] slack]
      incr misses [expr {$worst < ($kind eq "setup" ? $setup_margin : $eco_hold_margin)}]
      append line [format "  %s %7.3f" $kind $worst]
    }
    if {$label eq "changed"} {
      append line [format "  design setup %7.3f hold %7.3f" [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    puts $line
  }
  return $misses
}

# Counts the pins over their slew, capacitance or fanout limit in one scene.
proc limit_violations {scene} {
  set total 0
  foreach option {-max_slew -max_capacitance -max_fanout} {
    with_output_to_variable report {
      report_check_types $option -violators -no_line_splits -scenes $scene
    }
    foreach line [split $report \n] {
      if {[string match {*(VIOLATED)} [string trim $line]]} {
        incr total
      } elseif {![regexp {^(\s*|max (slew|capacitance|fanout)|Pin\s.*|-+|\[(INFO|WARNING) .*)$} $line]} {
        error "ECO unread line in the $option report of $scene: $line"
      }
    }
  }
  return $total
}

proc cell_kinds {insts} {
  set kinds [dict create]
  foreach inst $insts {
    dict incr kinds [[$inst getMaster] getName]
  }
  return [lsort -stride 2 $kinds]
}

# CHANGED REGISTERS
set changed_d {}
foreach name {u_registers.u_node.read_low[0] u_registers.u_node.read_low[1] u_registers.u_node.read_low[2]
              u_display.u_panel.hsync_delay[1] u_display.u_panel.vsync_delay[1] u_display.u_panel.enable_delay[1]} {
  lappend changed_d [sta::db_to_sta_pin [[flop $name] findITerm D]]
}

extract_corners
report_paths before changed $changed_d

set pins_before [net_pins]
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# PATCH
# A netlist reader refuses a cell and a net of one name, so new names are checked against both.
set new_cells {}
proc cell {master name connections} {
  global block new_cells
  if {[$block findNet [escaped $name]] ne "NULL"} {
    error "ECO the cell name $name is a net's"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "ECO can't make $name ($master)"
  }
  foreach {pin net} $connections {
    if {[string match eco1_* $net]} {
      set existing [$block findNet $net]
      if {$existing eq "NULL" && [$block findInst $net] ne "NULL"} {
        error "ECO the net name $net is a cell's"
      }
      set net [expr {$existing eq "NULL" ? [odb::dbNet_create $block $net] : $existing}]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

# Ring clear and write strobe of the register file.
set address [lmap bit {0 1 2 3 4 5 6 7} {q "u_registers.u_node.address\[$bit\]"}]
lassign $address a0 a1 a2 a3 a4 a5 a6 a7
cell sg13g2_or2_1 eco1_not_clear_or [list A [q u_registers.ring_running] B [q u_registers.u_ring_clear_sync.q] \
  X eco1_not_clear]
cell sg13g2_nor2b_1 eco1_at_low_nor [list A [q u_registers.u_node.position\[0\]] \
  B_N [q u_registers.u_node.position\[1\]] Y eco1_at_low]
cell sg13g2_and4_1 eco1_write_and [list A [q u_registers.u_node.frame_valid] B eco1_at_low \
  C [q u_registers.u_node.selected] D [q u_registers.u_node.is_write] X eco1_write]

# Address decode of PANEL_CTRL (0x28) and ID (0x00).
cell sg13g2_nor4_1 eco1_panel_address_high_nor [list A $a7 B $a6 C $a4 D $a2 Y eco1_panel_address_high]
cell sg13g2_nor2_1 eco1_panel_address_low_nor [list A $a1 B $a0 Y eco1_panel_address_low]
cell sg13g2_and4_1 eco1_panel_address_and [list A $a5 B $a3 C eco1_panel_address_high D eco1_panel_address_low \
  X eco1_panel_address]
cell sg13g2_and2_1 eco1_panel_write_and [list A eco1_write B eco1_panel_address X eco1_panel_write]
cell sg13g2_nor4_1 eco1_id_address_high_nor [list A $a7 B $a6 C $a5 D $a4 Y eco1_id_address_high]
cell sg13g2_nor4_1 eco1_id_address_low_nor [list A $a3 B $a2 C $a1 D $a0 Y eco1_id_address_low]
cell sg13g2_nand2_1 eco1_not_id_address_nand [list A eco1_id_address_high B eco1_id_address_low \
  Y eco1_not_id_address]

# New registers. Names are those of the patched RTL's netlist.
set shadow_flops {}
set hold_flops {}
set settings_flops {}
set level_flops {}
foreach bit {0 1 2} {
  set field [expr {84 + $bit}]
  lappend shadow_flops [cell sg13g2_sdfrbpq_1 "u_registers.u_shadow.timing_shadow\[$field\]\$_SDFFE_PP0P_" \
    [list Q eco1_panel_shadow_$bit D eco1_panel_shadow_next_$bit]]
  lappend hold_flops [cell sg13g2_sdfrbpq_1 "u_registers.u_timing.timing_hold\[$field\]\$_DFFE_PN0P_" \
    [list Q eco1_panel_hold_$bit D eco1_panel_shadow_$bit]]
  lappend settings_flops [cell sg13g2_sdfrbpq_1 "u_registers.u_timing.timing_settings\[$field\]\$_DFFE_PN0P_" \
    [list Q eco1_panel_settings_$bit D eco1_panel_hold_$bit]]
  lappend level_flops [cell sg13g2_sdfrbpq_1 "u_display.u_timing.panel_levels\[$bit\]\$_DFFE_PN0P_" \
    [list Q eco1_panel_level_$bit D eco1_panel_settings_$bit]]
}
set new_flops [concat $shadow_flops $hold_flops $settings_flops $level_flops]

# PANEL_CTRL shadow. The shadow gate ticks on a clear or a write, so the enable of these three bits is
# a mux on D, cleared by the ring clear.
foreach bit {0 1 2} {
  cell sg13g2_mux2_1 eco1_panel_shadow_mux_$bit [list A0 eco1_panel_shadow_$bit \
    A1 [q u_registers.u_node.word_data\[$bit\]] S eco1_panel_write X eco1_panel_shadow_write_$bit]
  cell sg13g2_and2_1 eco1_panel_shadow_clear_$bit [list A eco1_panel_shadow_write_$bit B eco1_not_clear \
    X eco1_panel_shadow_next_$bit]
  cell sg13g2_tiehi eco1_panel_shadow_tie_$bit [list L_HI eco1_panel_shadow_reset_$bit]
  [[lindex $shadow_flops $bit] findITerm RESET_B] connect [$block findNet eco1_panel_shadow_reset_$bit]
}

# Read-back: PANEL_CTRL at 0x28, and bits 0 and 1 of the new ID at 0x00.
foreach bit {0 1 2} {
  set load [flop "u_registers.u_node.read_low\[$bit\]"]
  set old [pin_net $load D]
  [$load findITerm D] disconnect
  switch $bit {
    0 {
      cell sg13g2_and2_1 eco1_read_id_and_0 [list A $old B eco1_not_id_address X eco1_read_id_0]
      set other eco1_read_id_0
    }
    1 {
      cell sg13g2_nand2b_1 eco1_read_id_nand_1 [list A_N $old B eco1_not_id_address Y eco1_read_id_1]
      set other eco1_read_id_1
    }
    2 {
      set other $old
    }
  }
  cell sg13g2_mux2_1 eco1_read_panel_$bit [list A0 $other A1 eco1_panel_shadow_$bit S eco1_panel_address \
    X eco1_read_next_$bit]
  [$load findITerm D] connect [$block findNet eco1_read_next_$bit]
}

# Panel levels applied ahead of the sideband delay.
foreach bit {0 1 2} signal {hsync vsync enable} {
  set load [flop "u_display.u_panel.${signal}_delay\[1\]"]
  set old [pin_net $load D]
  [$load findITerm D] disconnect
  cell sg13g2_xor2_1 eco1_${signal}_level [list A $old B eco1_panel_level_$bit X eco1_${signal}_next]
  [$load findITerm D] connect [$block findNet eco1_${signal}_next]
}
puts "ECO patch: [llength $new_cells] cells: [cell_kinds $new_cells]"

# PLACEMENT
# Each new cell starts at the middle of the cells that drive its inputs and take its outputs, new cells
# once placed. A new flop then joins its clock leaf and moves to the middle of that leaf's sinks, so
# that its clock, reset and scan enable stay short, and the logic is placed again around it. Everything
# is legalized with every start cell locked.
proc place_between {cells} {
  foreach inst $cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
      if {[$iterm isOutputSignal]} {
        set others [lmap sink [sinks $net] {$sink getInst}]
      } else {
        set others [list [driver $net]]
      }
      foreach other $others {
        if {$other eq "NULL" || $other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
        lappend points [location $other]
      }
    }
    if {[llength $points]} {
      place_at $inst $points
    }
  }
}

proc place_at {inst points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc legalize {fixed} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $fixed $name]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}
for {set round 0} {$round < 3} {incr round} {
  place_between $new_cells
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "ECO [$inst getName] has no placed neighbour"
  }
}

# CLOCKS
# A new flop joins the nearest leaf net below its bank's gate that has fewer than 8 sinks. A bank's gates
# are found from the clock pins of the bank's own flops.
proc gate_above {net} {
  while 1 {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      error "ECO clock net [$net getName] has no gate above it"
    }
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      error "ECO clock net [$net getName] leads to [$inst getName] before a gate"
    }
    set net [pin_net $inst A]
  }
}

proc leaf_nets {gates} {
  set leaves {}
  set nets [lmap gate $gates {pin_net $gate GCLK}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [pin_net $inst X]
      } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  lsort -unique $leaves
}

# The nearest of the nets with fewer than 8 sinks, by the nearest of its cells.
proc nearest_with_room {nets place {buffered 0}} {
  set best NULL
  foreach net $nets {
    set loads [sinks $net]
    if {[llength $loads] >= 8 || [driver $net] eq "NULL"} continue
    if {$buffered && ![is_buffer [driver $net]]} continue
    set span [tcl::mathfunc::min {*}[lmap inst [concat [list [driver $net]] [lmap iterm $loads {$iterm getInst}]] {
      distance [location $inst] $place
    }]]
    if {$best eq "NULL" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq "NULL"} {
    error "ECO no net with room among [llength $nets]"
  }
  set ::best_span $best_span
  return $best
}

proc bank_gates {pattern} {
  global flops
  set gates {}
  dict for {name inst} $flops {
    if {[string match $pattern $name]} {
      lappend gates [gate_above [pin_net $inst CLK]]
    }
  }
  lsort -unique $gates
}

set shadow_leaves [leaf_nets [list [$block findInst u_registers.u_shadow.u_shadow_gate.u_cell]]]
set hold_leaves [leaf_nets [bank_gates u_registers.u_timing.timing_hold\\\[*]]
set settings_leaves [leaf_nets [bank_gates u_registers.u_timing.timing_settings\\\[*]]
set level_leaves [leaf_nets [bank_gates u_display.u_timing.timing\\\[*]]
foreach kind {shadow hold settings level} {
  foreach inst [set ${kind}_flops] {
    set net [nearest_with_room [set ${kind}_leaves] [location $inst]]
    join_net [$inst findITerm CLK] $net
    place_at $inst [lmap iterm [sinks $net] {expr {[$iterm getInst] eq $inst ? [continue] : [location [$iterm getInst]]}}]
    puts "ECO [$inst getName] clock [$net getName], [llength [sinks $net]] sinks"
  }
}
set logic [lmap inst $new_cells {expr {$inst in $new_flops ? [continue] : $inst}}]
for {set round 0} {$round < 3} {incr round} {
  place_between $logic
}
legalize $insts_before

# RESETS
# From the reset tree of the neighbours, at the nearest of its buffered nets that has room.

# Every net of the buffer trees that hold the given nets, from their roots down.
proc tree_nets {seeds} {
  set roots {}
  foreach net $seeds {
    while {[driver $net] ne "NULL" && [is_buffer [driver $net]]} {
      set net [pin_net [driver $net] A]
    }
    lappend roots $net
  }
  set nets {}
  set queue [lsort -unique $roots]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [sinks $net] {
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [pin_net [$iterm getInst] X]
      }
    }
  }
  return $nets
}

proc reset_nets {pattern} {
  global flops
  set seeds {}
  dict for {name inst} $flops {
    if {[string match $pattern $name]} {
      set net [pin_net $inst RESET_B]
      if {![string match sg13g2_tie* [[[driver $net] getMaster] getName]]} {
        lappend seeds $net
      }
    }
  }
  tree_nets [lsort -unique $seeds]
}
foreach {kind pattern} {hold u_registers.u_timing.timing_hold\\\[* settings u_registers.u_timing.timing_settings\\\[*
                        level u_display.u_panel.*_delay*} {
  set nets [reset_nets $pattern]
  foreach inst [set ${kind}_flops] {
    set net [nearest_with_room $nets [location $inst] 1]
    join_net [$inst findITerm RESET_B] $net
    puts [format "ECO %s reset %s, %.0f um" [$inst getName] [$net getName] $best_span]
  }
}

# SCAN
# Each chain is traced from its scan_in port, through buffers, SCD by SCD. A new flop goes in after the
# nearest flop of its domain's chain, but never between two flops whose link is also their data path,
# such as the stages of a synchronizer.
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  if {[llength $found] != 1} {
    error "ECO scan path from [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc chain_flops {chain} {
  global block
  set flops {}
  set next [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[string match *ITerm* $next]} {
    set inst [$next getInst]
    lappend flops $inst
    set next [scan_successor [pin_net $inst Q]]
  }
  return $flops
}

set scan_ends {}
foreach {kind chain} {shadow 7 hold 7 settings 6 level 6} {
  set members [chain_flops $chain]
  foreach inst [set ${kind}_flops] {
    set place [location $inst]
    set best {}
    foreach member [lrange $members 0 end-1] {
      if {$member in $new_flops} continue
      set follower [[scan_successor [pin_net $member Q]] getInst]
      if {[[$follower findITerm D] getNet] eq [pin_net $member Q]} continue
      set span [distance [location $member] $place]
      if {$best eq "" || $span < $best_span} {
        set best $member
        set best_span $span
      }
    }
    set successor [scan_successor [pin_net $best Q]]
    set link [$successor getNet]
    $successor disconnect
    join_net $successor [pin_net $inst Q]
    join_net [$inst findITerm SCD] $link
    lappend scan_ends [sta::db_to_sta_pin [$inst findITerm SCD]] [sta::db_to_sta_pin $successor]
    puts "ECO [$inst getName] chain $chain after [$best getName] before [[$successor getInst] getName]"
  }
}

# The leaf nets of the scan enable tree near the new flops are full. Each domain's new flops share a
# buffer of their own, sized for their span as the flow sizes tree buffers, placed among them and fed
# from the nearest net of the tree that has room.
set scan_tree [tree_nets [list [pin_net [lindex $members 0] SCE]]]
set scan_buffers {}
foreach {domain kinds} {ring {shadow hold} pix {settings level}} {
  set group [concat {*}[lmap kind $kinds {set ${kind}_flops}]]
  set xs [lmap inst $group {lindex [location $inst] 0}]
  set ys [lmap inst $group {lindex [location $inst] 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  foreach {reach master} $scan_tree_buffers {
    if {$span <= $reach} break
  }
  set buffer [cell $master eco1_scan_enable_buffer_$domain [list X eco1_scan_enable_$domain]]
  foreach inst $group {
    [$inst findITerm SCE] connect [$block findNet eco1_scan_enable_$domain]
  }
  place_at $buffer [lmap inst $group {location $inst}]
  lappend scan_buffers $buffer
}
set fixed [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $scan_buffers} {
    dict set fixed [$inst getName] 1
  }
}
legalize $fixed
foreach buffer $scan_buffers {
  set net [nearest_with_room $scan_tree [location $buffer] 1]
  join_net [$buffer findITerm A] $net
  puts [format "ECO %s (%s) scan enable from %s, %.0f um" [$buffer getName] [[$buffer getMaster] getName] \
        [$net getName] $best_span]
}
global_connect

# ROUTING
# Only nets whose pins were added, removed or moved lose their wires.
proc reroute {} {
  global block pins_before
  set touched {}
  dict for {name ends} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $ends} {
      lappend touched $name
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::results/eco1_drc.rpt -verbose 1
  return $touched
}
set touched [reroute]

set new_d [lmap inst $new_flops {sta::db_to_sta_pin [$inst findITerm D]}]
extract_corners
set misses [expr {[report_paths routed changed $changed_d] + [report_paths routed new $new_d] +
                  [report_paths routed scan $scan_ends]}]

# REPAIR
# Only the patch's own cells and the data nets it changed may be repaired, and only if a changed path or
# a limit misses. Clock, reset and scan enable nets keep their trees.
foreach scene $scenes {
  incr misses [limit_violations $scene]
}
if {$misses == 0} {
  puts "ECO nothing to repair"
} else {
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend held_cells [sta::db_to_sta_inst $inst]
    }
  }
  set_dont_touch $held_cells
  set touched_set [dict create {*}[concat {*}[lmap name $touched {list $name 1}]]]
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set tree 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} {
        set tree 1
        break
      }
    }
    if {($tree || ![dict exists $touched_set [$net getName]]) && ![$net isDoNotTouch]} {
      lappend held_nets [sta::db_to_sta_net $net]
    }
  }
  set_dont_touch $held_nets
  puts "ECO repair of $misses misses on [expr {[llength [$block getNets]] - [llength $held_nets]}] nets"

  set insts_patched [dict create]
  foreach inst [$block getInsts] {
    dict set insts_patched [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  add_sram_hold_margin
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_last_gasp
  set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "is_clock"]
  foreach mode {func shift} {
    set_mode $mode
    unset_clock_uncertainty -hold $macro_clocks
  }
  set_mode func

  set fixed [dict create]
  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_patched $name] &&
        [dict get $insts_patched $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set fixed $name 1
    } else {
      incr repaired
    }
  }
  puts "ECO repair: $repaired cells new or changed"
  legalize $fixed
  set touched [lsort -unique [concat $touched [reroute]]]
  extract_corners
  unset_dont_touch $held_nets
  unset_dont_touch $held_cells
}

report_paths after changed $changed_d
report_paths after new $new_d
report_paths after scan $scan_ends
foreach scene $scenes {
  puts [format "ECO after  %-10s limit misses %d" $scene [limit_violations $scene]]
}
check_antennas -report_file $results/eco1_antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FIGURES
set added {}
set removed {}
dict for {name master} $insts_before {
  if {[$block findInst $name] eq "NULL"} {
    dict incr removed $master
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    lappend added $inst
  }
}
set filler_added [llength [lmap inst $added {expr {[string match sg13g2_fill* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set cells_added [lmap inst $added {expr {[string match sg13g2_fill* [[$inst getMaster] getName]] ? [continue] : $inst}}]
puts "ECO cells added [llength $cells_added]: [cell_kinds $cells_added]"
puts "ECO cells removed [tcl::mathop::+ 0 {*}[dict values $removed]]: [lsort -stride 2 $removed], fillers placed again $filler_added"
puts "ECO nets rerouted [llength $touched]"

write_db $results/fill.odb
write_def $results/fill.def
write_verilog $results/fill.v

# ROUTED VIEWS
# One nominal extraction for every corner, as the release's fill stage writes them.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast typical} {
  write_spef $results/fill_$corner.spef
}

# ROUTED TIMING
# The same figures from the same parasitics as the release's fill stage prints, which the hand-off
# read-back compares with.
read_spef $results/fill_slow.spef
report_scene_slack

# SCAN ENABLE
# scan_en is held by case analysis in both modes, so the new flops' scan enable pins are timed here in
# shift with it lifted, at the slow corner, as the base flow times the whole tree after routing.
set_mode shift
unset_case_analysis [get_ports {scan_en scan_mode}]
set scan_pins [lmap inst $new_flops {sta::db_to_sta_pin [$inst findITerm SCE]}]
set worst [lindex [find_timing_paths -from [get_ports scan_en] -to $scan_pins -scenes shift_slow -path_delay max \
  -sort_by_slack -group_path_count 1] 0]
set worst_slew [tcl::mathfunc::max {*}[lmap pin $scan_pins {get_property $pin slew_max}]]
puts [format "ECO scan_en to the new flops in shift, slow: slack %.3f ns at %s, worst slew %.3f ns" \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]] $worst_slew]
