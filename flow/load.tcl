source flow/settings.tcl
set results $::env(FLOW_DIR)

read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty $lib
  }
}

if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design abelia_gdc
} else {
  read_db $input
}

# Reads both modes' constraints. A name that matches nothing is an error, not a warning. Behind the clock
# tree the port budgets count from the mean clock arrival, so the constraints are read again there.
proc read_constraints {} {
  global constraints
  foreach mode {func shift} {
    with_output_to_variable messages {
      read_sdc -mode $mode $constraints($mode)
    }
    puts -nonewline $messages
    if {[regexp -line {^\[WARNING .*not found.*$} $messages unmatched]} {
      error "CONSTRAINTS $constraints($mode): $unmatched"
    }
  }
}
if {[info exists clock_tree_built]} {
  set ::clock_tree_built $clock_tree_built
}
read_constraints
foreach mode {func shift} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner)
  }
}
set_mode func

source $wire_rc
set_extraction_rules_file $extraction_rules
set_dont_use $dont_use

# Worst setup and hold slack and total negative setup slack of every mode and corner.
proc report_scene_slack {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "TIMING %-10s setup %8.3f  tns %9.3f  hold %8.3f" $scene \
          [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Hold at the SRAM pins is repaired with extra margin, as the fast SRAM view is at -55 C and its hold
# figures are estimates. The margin sits on the macro clock pins, in this session only.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
      lappend pins [get_pins [$inst getName]/$pin]
    }
  }
  return $pins
}

proc add_sram_hold_margin {} {
  global macro_hold_margin
  set pins [sram_clock_pins]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $pins
  }
  set_mode func
}

# SRAM CLOCK TWINS
# Clock arrivals in the flow are late arrivals of the rising edge, which come from the slow scenes. The
# early arrival of a pin comes from the fast ones while both corners are loaded.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return {}
  }
  return $arrival
}

proc clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc clock_buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [clock_buffer [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Every buffer-driven net below a root net, with the arrival at its driver's output. Nets of the twins
# (clknet_sram_*) are left out.
proc clock_tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [clock_buffer_driver $net]
    if {$driver ne {}} {
      lappend nets [list $net [clock_arrival [get_pins [$driver getName]/X]]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![clock_buffer [$load getInst]]} continue
      set output [[[$load getInst] findITerm X] getNet]
      if {$output eq "NULL" || [string match clknet_sram_* [$output getName]]} continue
      lappend queue $output
    }
  }
  return $nets
}

# The net behind the root gate or mux above a tree net
proc clock_tree_root {net} {
  while {[set driver [clock_buffer_driver $net]] ne {}} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Clock pins of the registers that take a read port's DOUT bits
proc read_captures {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro || ![$load isInputSignal] || ![[$inst getMaster] isSequential]} continue
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

# Read port's lead: the capture registers' mean arrival less the arrival at its B_CLK
proc read_port_lead {macro} {
  set arrivals [lmap pin [read_captures $macro] {clock_arrival $pin}]
  set clock [clock_arrival [get_pins [$macro getName]/B_CLK]]
  if {![llength $arrivals] || {} in $arrivals || $clock eq {}} {
    error "CTS no clock arrival at [$macro getName]/B_CLK or its capture registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  list [expr {$mean - $clock}] $mean $clock
}

# Mean late arrival of each clock's registers, SRAM pins left out
proc register_means {} {
  global macro_masters
  set means [dict create]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
      set arrival [clock_arrival $pin]
      if {$arrival ne {}} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      dict set means [get_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  return $means
}

# Lead of an SRAM clock pin over what it is balanced with, and its aim: a core read port's B_CLK against
# its own capture registers, every other pin against its clock's register mean.
proc twin_lead {macro pin means} {
  global sram_read_ports sram_read_lead sram_clock_lead
  if {$pin eq "B_CLK" && [regsub {\.u_macro$} [$macro getName] {}] in $sram_read_ports} {
    return [concat [read_port_lead $macro] $sram_read_lead]
  }
  set clock_pin [get_pins [$macro getName]/$pin]
  set mean [dict get $means [get_name [lindex [get_property $clock_pin clocks] 0]]]
  set arrival [clock_arrival $clock_pin]
  list [expr {$mean - $arrival}] $mean $arrival $sram_clock_lead
}

# Tunes the twin of every SRAM clock pin to its aim: first the delay of every twin size of
# sram_twin_masters is measured in place, then each twin that misses its aim by more than
# sram_twin_tolerance takes the feed and size that bring it closest. A feed is a tree net of its branch
# that drives fewer than cts_cluster_size loads. The wire into the twin is taken as it is on the present
# feed, so the choice is measured again and made once more where it still misses. The scripts open and
# close each round of edits and estimate the parasitics.
#
# A twin hangs at most sram_twin_wire of wire on a tree net, where a long wire would delay every register
# behind that net. A feed within twice sram_clock_reach of the SRAM pin feeds the twin directly. A core read
# port whose branch has no net that early near its pin searches twice as far at each step, up to
# sram_read_reach, and may always take a net above its own capture registers. Any other SRAM pin that
# misses its aim by more than sram_clock_far_miss searches so too: a pix read port in the middle of the
# west column of the 3.0 outline found only nets 0.4 ns early near its pin. A feed further away drives a
# branch buffer (sram_branch_master) placed beside its nearest pin, and the branch net carries the long
# wire to the twin at the SRAM pin. From the branch buffer's input to the SRAM pin it is taken as
# sram_branch_delay, the twin's own delay and a delay per micron of branch, first sram_far_wire_delay. The
# slow edge at the end of a long branch also slows the twin, so the rate is measured again on each twin
# while it hangs on a branch, and kept for its next branched estimate. Each twin keeps what its last direct
# choice missed its expected lead by and adds it to the next such estimate.
proc tune_twins {open_edits close_edits} {
  global sram_twin_tolerance sram_twin_masters sram_clock_reach cts_cluster_size
  global sram_read_ports sram_read_reach sram_far_wire_delay sram_branch_delay
  global sram_read_slew sram_read_lead_band sram_read_lead_guard sram_clock_far_miss
  set block [ord::get_db_block]
  set db [ord::get_db]
  set twins [dict create]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
      set twin [clock_buffer_driver [[$macro findITerm $pin] getNet]]
      if {$twin eq {}} {
        error "CTS [$macro getName]/$pin has no twin"
      }
      dict set twins [list [$macro getName] $pin] $twin
    }
  }

  # Delay of each size, from the twin's input to the SRAM pin
  set sizes [dict create]
  set kept [dict map {key twin} $twins {[$twin getMaster] getName}]
  foreach master [concat $sram_twin_masters [list {}]] {
    eval $open_edits
    dict for {key twin} $twins {
      set size [expr {$master eq {} ? [dict get $kept $key] : $master}]
      $twin swapMaster [$db findMaster $size]
    }
    eval $close_edits
    if {$master eq {}} break
    dict for {key twin} $twins {
      dict set sizes $key $master [expr {[clock_arrival [get_pins [join $key /]]] - \
                                         [clock_arrival [get_pins [$twin getName]/A]]}]
    }
  }

  # Each feed and size that was tried is kept with its measured lead, and is taken again only by that
  # figure. A read port whose slew came out above sram_read_slew never takes that choice again. A read
  # port within sram_read_lead_guard of its aim is left where it is, since a move on a tree shifts the
  # other read ports on it too. The twins end with the choices of the round that
  # missed least over all pins, where a read port outside its band counts as 1 ns more.
  set near_reach [expr {2 * [ord::microns_to_dbu $sram_clock_reach]}]
  set tried [dict create]
  set biases [dict create]
  set rates [dict create]
  set expected_leads [dict create]
  lassign $sram_read_lead_band low high
  set best_score {}
  set rounds 16
  for {set round 1} {$round <= $rounds} {incr round} {
    set proposals {}
    set score 0.0
    set state [dict create]
    set means [register_means]
    dict for {key twin} $twins {
      lassign $key name pin
      set macro [$block findInst $name]
      set read_port [expr {$pin eq "B_CLK" && [regsub {\.u_macro$} $name {}] in $sram_read_ports}]
      lassign [twin_lead $macro $pin $means] lead mean clock aim
      set branch [twin_branch $twin]
      set entry [expr {$branch eq {} ? $twin : $branch}]
      set feed [[$entry findITerm A] getNet]
      set master [[$twin getMaster] getName]
      if {$branch ne {}} {
        lassign [$branch getLocation] bx by
        lassign [$twin getLocation] tx ty
        set length [expr {max(1.0, [ord::dbu_to_microns [expr {abs($bx - $tx) + abs($by - $ty)}]])}]
        set span_delay [expr {[clock_arrival [get_pins $name/$pin]] - [clock_arrival [get_pins [$branch getName]/A]]}]
        set rate [expr {($span_delay - $sram_branch_delay - [dict get $sizes $key $master]) / $length}]
        dict set rates $key [expr {min(max($rate, 0.00002), 0.001)}]
      }
      set driver [clock_buffer_driver $feed]
      lassign [[$macro findITerm $pin] getAvgXY] found x y
      set wire [expr {[clock_arrival [get_pins [$entry getName]/A]] - \
                      [clock_arrival [get_pins [$driver getName]/X]]}]
      set span [feed_span $feed $x $y [list $twin $branch]]
      set slew [get_property [get_pins $name/$pin] slew_max]
      if {$read_port && $slew > $sram_read_slew} {
        set lead 1e3
      } elseif {[dict exists $expected_leads $key]} {
        lassign [dict get $expected_leads $key] kind expected
        if {!$kind} {
          dict set biases $key $kind [expr {$lead - $expected}]
        }
      }
      dict unset expected_leads $key
      dict set tried $key [list [$feed getName] $master] $lead
      set miss [expr {abs($lead - $aim)}]
      set outside [expr {$read_port && ($lead < $low || $lead > $high)}]
      set score [expr {$score + min($miss, 1.0) + $outside}]
      dict set state $key [list $feed $master [expr {$branch ne {}}]]
      if {$miss <= $sram_twin_tolerance || $round == $rounds} continue
      if {$read_port && abs($lead - $aim) <= $sram_read_lead_guard} continue

      set best [list $miss $feed $master $lead $span [expr {$branch ne {}}]]
      set far_search [expr {$read_port || $miss > $sram_clock_far_miss}]
      set own [expr {$read_port ? [capture_branch $macro] : {}}]
      set reach $near_reach
      while 1 {
        foreach item [clock_tree_nets [clock_tree_root $feed]] {
          lassign $item net arrival
          if {$arrival eq {} || ($net ne $feed && [llength [$net getITerms]] > $cts_cluster_size)} continue
          set distance [feed_span $net $x $y [list $twin $branch]]
          if {$distance > $reach && [$net getName] ni $own} continue
          set far [expr {$distance > $near_reach}]
          set bias [expr {[dict exists $biases $key $far] ? [dict get $biases $key $far] : 0.0}]
          set rate [expr {[dict exists $rates $key] ? [dict get $rates $key] : $sram_far_wire_delay}]
          dict for {size delay} [dict get $sizes $key] {
            set option [list [$net getName] $size]
            if {[dict exists $tried $key $option]} {
              set expected [dict get $tried $key $option]
            } elseif {$far} {
              set expected [expr {$mean - $arrival - $sram_branch_delay - \
                                  $rate * [ord::dbu_to_microns $distance] - $delay}]
            } else {
              set expected [expr {$mean - $arrival - $wire - $delay + $bias}]
            }
            if {abs($expected - $aim) < [lindex $best 0]} {
              set best [list [expr {abs($expected - $aim)}] $net $size $expected $distance $far]
            }
          }
        }
        if {!$far_search || [lindex $best 0] <= $sram_twin_tolerance || \
            $reach >= [ord::microns_to_dbu $sram_read_reach]} break
        set reach [expr {2 * $reach}]
      }
      lassign $best expected_miss net size expected distance far
      if {$net ne $feed || $size ne $master} {
        lappend proposals [list [expr {min($miss, 1.0) + $outside}] [[clock_tree_root $feed] getName] $key $twin $net $size $x $y $far \
          $expected [format "CTS %s/%s lead %.3f ns (%.3f to %.3f ns), twin now %s on %s%s, %.0f um away, %.3f ns expected" \
                     $name $pin $lead $clock $mean $size [$net getName] [expr {$far ? " by a branch" : ""}] \
                     [ord::dbu_to_microns $distance] $expected]]
      }
    }
    if {$best_score eq {} || $score < $best_score} {
      set best_score $score
      set best_state $state
      set best_round $round
    }
    if {![llength $proposals]} break

    # One twin of each tree moves in a round, the one that misses most, as a move shifts the others too. A
    # read port outside its band goes first, since an SRAM pin that swings around its aim on the same tree
    # otherwise takes every round.
    set edits {}
    set moved {}
    foreach proposal [lsort -real -decreasing -index 0 $proposals] {
      lassign $proposal miss root key twin net size x y far expected message
      if {$root in $moved} continue
      lappend moved $root
      lappend edits $twin $net $size $x $y $far
      dict set expected_leads $key [list $far $expected]
      puts $message
    }
    eval $open_edits
    foreach {twin net size x y far} $edits {
      attach_twin $twin $net $size $x $y $far
    }
    eval $close_edits
  }

  if {$score > $best_score} {
    puts "CTS twins back to their choices of round $best_round"
    eval $open_edits
    dict for {key choice} $best_state {
      lassign $choice net size far
      lassign [[[$block findInst [lindex $key 0]] findITerm [lindex $key 1]] getAvgXY] found x y
      attach_twin [dict get $twins $key] $net $size $x $y $far
    }
    eval $close_edits
  }
}

# Branch buffer in front of a twin, or nothing
proc twin_branch {twin} {
  set driver [clock_buffer_driver [[$twin findITerm A] getNet]]
  if {$driver ne {} && [string match clkbuf_sram_branch_* [$driver getName]]} {
    return $driver
  }
  return {}
}

# Puts a twin of the given size beside its SRAM pin at (x, y) on a feed, directly or, for a far feed,
# through a branch buffer beside the feed's nearest pin. A branch that is no longer needed goes.
proc attach_twin {twin net size x y far} {
  global sram_branch_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  set branch [twin_branch $twin]
  $twin swapMaster [$db findMaster $size]
  set height [[$twin getMaster] getHeight]
  $twin setLocation $x [expr {$y - 2 * $height}]
  if {!$far} {
    [$twin findITerm A] disconnect
    if {$branch ne {}} {
      set branch_net [[$branch findITerm X] getNet]
      odb::dbInst_destroy $branch
      odb::dbNet_destroy $branch_net
    }
    [$twin findITerm A] connect $net
    return
  }
  if {$branch eq {}} {
    regsub {^clkbuf_sram_} [$twin getName] {} index
    set branch [odb::dbInst_create $block [$db findMaster $sram_branch_master] clkbuf_sram_branch_$index]
    set branch_net [odb::dbNet_create $block clknet_sram_branch_$index]
    $branch_net setSigType CLOCK
    [$twin findITerm A] disconnect
    [$branch findITerm X] connect $branch_net
    [$twin findITerm A] connect $branch_net
    $branch setPlacementStatus PLACED
  }
  [$branch findITerm A] disconnect
  lassign [nearest_pin $net $x $y [list $twin $branch]] px py distance
  $branch setLocation $px [expr {$py - [[$branch getMaster] getHeight]}]
  [$branch findITerm A] connect $net
}

# Tree nets above the capture registers of a read port
proc capture_branch {macro} {
  set nets {}
  foreach pin [read_captures $macro] {
    set net [[[[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]] findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getName] ni $nets && [set driver [clock_buffer_driver $net]] ne {}} {
      lappend nets [$net getName]
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}

# Pin of a net nearest to a point, and its distance, the pins of the given instances left out
proc nearest_pin {net x y {skip {}}} {
  set best {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $skip} continue
    lassign [$iterm getAvgXY] found px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $px $py $distance]
    }
  }
  return $best
}

proc feed_span {net x y {skip {}}} {
  lindex [nearest_pin $net $x $y $skip] 2
}

# Stops the stage when a twin or branch buffer hangs more than sram_twin_wire of wire on a tree net,
# measured from its input pin to the nearest other pin of that net
proc check_twin_wires {stage} {
  global sram_twin_wire
  set longest 0
  set failures {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]] || [twin_branch $inst] ne {}} continue
    set net [[$inst findITerm A] getNet]
    set wire [ord::dbu_to_microns [feed_span $net {*}[lrange [[$inst findITerm A] getAvgXY] 1 2] [list $inst]]]
    set longest [expr {max($longest, $wire)}]
    if {$wire > $sram_twin_wire} {
      lappend failures [format "%s on %s, %.0f um" [$inst getName] [$net getName] $wire]
    }
  }
  if {[llength $failures]} {
    error "CTS $stage: twin wire on a tree net over $sram_twin_wire um: [join $failures {; }]"
  }
  puts [format "CTS %s: longest twin wire on a tree net %.0f um" $stage $longest]
}

# Stops the stage when a core read port's lead or slew is out of its band after tuning
proc check_read_leads {stage} {
  global sram_read_ports sram_read_lead_band sram_read_slew
  set block [ord::get_db_block]
  lassign $sram_read_lead_band low high
  set failures {}
  foreach name $sram_read_ports {
    set macro [$block findInst $name.u_macro]
    lassign [read_port_lead $macro] lead
    set slew [get_property [get_pins [$macro getName]/B_CLK] slew_max]
    if {$lead < $low || $lead > $high || $slew > $sram_read_slew} {
      lappend failures [format "%s/B_CLK lead %.3f ns, slew %.3f ns" [$macro getName] $lead $slew]
    }
  }
  if {[llength $failures]} {
    error "CTS $stage: read port lead outside $low to $high ns or slew above $sram_read_slew ns:\
           [join $failures {; }]"
  }
  puts "CTS $stage: every read port leads by $low to $high ns"
}

proc report_twin_leads {stage} {
  set block [ord::get_db_block]
  set means [register_means]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
      lassign [twin_lead $macro $pin $means] lead mean clock aim
      set twin [clock_buffer_driver [[$macro findITerm $pin] getNet]]
      puts [format "CTS %s %s/%s at %.3f ns on %s, lead %.3f ns for %.2f ns, slew %.3f ns" $stage [$macro getName] \
            $pin $clock [[$twin getMaster] getName] $lead $aim [get_property [get_pins [$macro getName]/$pin] slew_max]]
    }
  }
}

# CLOCK NET RULE
# Every clock net above the leaf level, one that drives a clock buffer, gate or root mux rather than only
# register and SRAM clock pins, is routed with double spacing. The nets are found by walking the trees
# from the clock ports.
proc clock_tree_walk {} {
  set block [ord::get_db_block]
  set upper {}
  set leaves {}
  set queue [lmap port {core_clk pix_clk ring_clk scan_clk} {[$block findBTerm $port] getNet}]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output {}
      if {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A"} {
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
        set output [$inst findITerm X]
      }
      if {$output ne {} && [$output getNet] ne "NULL"} {
        set drives_tree 1
        lappend queue [$output getNet]
      }
    }
    if {$drives_tree} {
      lappend upper $net
    } else {
      lappend leaves $net
    }
  }
  list $upper $leaves
}

proc clock_net_rule {stage} {
  global clock_rule clock_rule_spacing
  set block [ord::get_db_block]
  set rule {}
  foreach existing [$block getNonDefaultRules] {
    if {[$existing getName] eq $clock_rule} {
      set rule $existing
    }
  }
  if {$rule eq {}} {
    create_ndr -name $clock_rule -spacing $clock_rule_spacing
  }
  lassign [clock_tree_walk] upper leaves
  set added 0
  foreach net $upper {
    set present [$net getNonDefaultRule]
    if {$present eq "NULL" || [$present getName] ne $clock_rule} {
      assign_ndr -ndr $clock_rule -net [$net getName]
      incr added
    }
  }
  # A net that fed a twin before the twins were tuned can be a leaf now, and goes back to the default rule.
  set removed 0
  foreach net $leaves {
    set present [$net getNonDefaultRule]
    if {$present eq "NULL"} continue
    if {[$present getName] ne $clock_rule} {
      error "CLOCK leaf net [$net getName] carries the rule [$present getName]"
    }
    $net setNonDefaultRule NULL
    incr removed
  }
  puts [format "CLOCK %s: %d nets above the leaf level on %s (%d newly), %d leaf nets on the default rule\
        (%d newly)" $stage [llength $upper] $clock_rule $added [llength $leaves] $removed]
}
