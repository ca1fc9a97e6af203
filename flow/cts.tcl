set input $::env(FLOW_DIR)/detail_place.odb
source flow/load.tcl

set block [ord::get_db_block]

# LEAF CLOCK GATES
# Placement leaves each enable's clock gate where its enable logic pulls it, often well away from its
# registers. A gate that drives registers alone is moved to their centre before the tree is built, so that
# the branch behind it stays short and alike from gate to gate.
proc clock_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}
set moved_gates 0
foreach inst [$block getInsts] {
  if {![clock_gate $inst] || [$inst isFixed]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[clock_gate $sink] || ![[$sink getMaster] isSequential]} {
      set xs {}
      break
    }
    set box [$sink getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  incr moved_gates
}
puts "CTS $moved_gates leaf clock gates moved to the centre of their registers"
detailed_placement

# SRAM CLOCK PINS
# The tree builder takes no SRAM clock pin for a sink and leaves it behind its root gate, where its arrival
# depends on the wire alone. The pins are taken off before the tree is built and given leaves of their own
# after.
set sram_clocks {}
set sram_clock_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm [$iterm getNet]
    lappend sram_clock_names [get_name [lindex [get_property [get_pins [$inst getName]/$pin] clocks] 0]]
    $iterm disconnect
  }
}

# CLOCK TREES
# The kit's fanout limit of 8 binds the tree too, so no leaf cluster holds more sinks.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
set_propagated_clock [all_clocks]
source flow/spare_leaves.tcl

# Each SRAM clock pin gets a buffer of its own beside it (a twin), fed from the tree net of its branch
# whose arrival plus one buffer comes closest to its aim. A read port of the core (sram_read_ports) aims at
# sram_read_lead ahead of the mean of its own capture registers, which gives its DOUT paths that much more
# of the period. Every other pin aims at sram_clock_lead ahead of its clock's register mean. Nets with a
# pin within sram_clock_reach of the SRAM come first, and the reach is doubled when none of them gets
# within a buffer delay of that aim. The twin's wire hangs on the feed net, and wires of 500 um and more
# on upper tree nets delayed every register behind them by up to 0.3 ns. A twin is never fed below a
# clock gate, nor from a net that already drives the kit's limit of 8.

# Arrival of every tree net below each root, and the delay of the smallest tree buffer
estimate_parasitics -placement
set twin_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
set feeds [dict create]
set buffer_delays {}
foreach {iterm root} $sram_clocks {
  if {[dict exists $feeds [$root getName]]} continue
  set nets [clock_tree_nets $root]
  foreach item $nets {
    set driver [clock_buffer_driver [lindex $item 0]]
    if {[$driver getMaster] eq $twin_master} {
      lappend buffer_delays [expr {[clock_arrival [get_pins [$driver getName]/X]] - \
                                   [clock_arrival [get_pins [$driver getName]/A]]}]
    }
  }
  dict set feeds [$root getName] $nets
}
set twin_delay [lindex [lsort -real $buffer_delays] [expr {[llength $buffer_delays] / 2}]]
puts [format "CTS twins of %s, %.3f ns each" [$twin_master getName] $twin_delay]

set register_mean [register_means]

set twins 0
foreach {iterm root} $sram_clocks clock $sram_clock_names {
  set macro [$iterm getInst]
  set pin_name [$macro getName]/[[$iterm getMTerm] getName]
  if {[regsub {\.u_macro$} [$macro getName] {}] in $sram_read_ports && [string match */B_CLK $pin_name]} {
    set arrivals [lmap pin [read_captures $macro] {clock_arrival $pin}]
    set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lead $sram_read_lead
    set aim "its capture registers"
  } else {
    set reference [dict get $register_mean $clock]
    set lead $sram_clock_lead
    set aim "the $clock register mean"
  }
  set target [expr {$reference - $lead - $twin_delay}]
  lassign [$iterm getAvgXY] found x y
  set reach [ord::microns_to_dbu $sram_clock_reach]
  set best {}
  foreach widen {1 2} {
    foreach item [dict get $feeds [$root getName]] {
      lassign $item net arrival
      if {$arrival eq {} || [llength [$net getITerms]] > $cts_cluster_size} continue
      set wire {}
      foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found px py
        set span [expr {abs($px - $x) + abs($py - $y)}]
        if {$wire eq {} || $span < $wire} {
          set wire $span
        }
      }
      if {$wire > $widen * $reach} continue
      set miss [expr {abs($arrival - $target)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $arrival $wire]
      }
    }
    if {$best ne {} && [lindex $best 0] <= $twin_delay} break
  }
  if {$best eq {}} {
    error "CTS no tree net of [$root getName] can feed $pin_name"
  }
  lassign $best miss feed arrival wire
  set twin [odb::dbInst_create $block $twin_master "clkbuf_sram_[incr twins]"]
  set net [odb::dbNet_create $block "clknet_sram_$twins"]
  $net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm X] connect $net
  $iterm connect $net
  $twin setLocation $x [expr {$y - 2 * [$twin_master getHeight]}]
  $twin setPlacementStatus PLACED
  puts [format "CTS %s on a twin fed from %s, %.0f um of wire, %.3f ns ahead of %s" $pin_name [$feed getName] \
        [ord::dbu_to_microns $wire] [expr {$reference - $arrival - $twin_delay}] $aim]
}
detailed_placement

# The twin's own delay depends on its size, its wires and its feed's load, so every twin is tuned with
# all of them in place.
tune_twins {} {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
report_twin_leads placed
check_read_leads placed
check_twin_wires placed
global_connect

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency
report_scene_slack

# TIMING REPAIR
add_sram_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack
report_clock_latency
report_design_area

write_db $results/cts.odb
write_def $results/cts.def
