set input $::env(FLOW_DIR)/fill.odb
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set work $::env(ECO_WORK_DIR)
file mkdir $work

set block [ord::get_db_block]

# Net and cell names are compared without the escapes that the database keeps before brackets.
proc plain {name} {
  string map {\\ {}} $name
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Pins of each signal net, with the cell and its place.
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

proc placement {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                   [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $cells]
}

# BASE FIGURES
read_spef $::env(FLOW_DIR)/fill_slow.spef
foreach scene {func_slow func_fast shift_fast} {
  puts [format "ECO base   %-10s setup %7.3f  hold %7.3f" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts "ECO base   antenna violations [check_antennas]"

# TABLE
# Rows are read by their columns alone, so rows of any section can be added. Every row is checked
# against the base before any pin is moved.
set rows {}
set seen [dict create]
set file [open $::env(ECO_TABLE)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match "instance *" $line]} continue
  if {[llength $line] != 6} {
    error "ECO table line $number has [llength $line] columns, not 6: $line"
  }
  lassign $line name kind group pin before after
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "ECO table line $number: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO table line $number: $name ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[dict exists $seen $name/$pin]} {
    error "ECO table line $number: $name/$pin is also on line [dict get $seen $name/$pin]"
  }
  dict set seen $name/$pin $number
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
  if {$current ne [plain $before]} {
    error "ECO table line $number ($name $pin): the pin is on $current, not $before"
  }
  if {$after ne "-" && ![string match eco_* $after] && [find_net $after] eq "NULL"} {
    error "ECO table line $number ($name $pin): no net $after, and only eco_* nets are new"
  }
  lappend rows [list $number $iterm $before $after]
}
close $file
puts "ECO table rows [llength $rows]"

# PATCH
set pins_before [net_pins]
set cells_before [placement]
set new_nets 0
foreach row $rows {
  lassign $row number iterm before after
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$after ne "-"} {
    set net [find_net $after]
    if {$net eq "NULL"} {
      if {[find_inst $after] ne "NULL"} {
        error "ECO table line $number: the new net name $after is a cell's"
      }
      set net [odb::dbNet_create $block $after]
      incr new_nets
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
  }
  $inst setDoNotTouch $held_inst
}

if {[placement] ne $cells_before} {
  error "ECO the patch moved, added or removed a cell"
}

# CHANGED NETS
# A net is changed when its pins differ from the base. Only those and the freed nets below are
# touched, and the router sees no other net.
set changed {}
dict for {name ends} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $ends} {
    lappend changed $name
  }
}
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO the patch removed net $name"
  }
}
# FREED NEIGHBOURS
# A pin that was unconnected in the base had no way in kept for it, and wires of other nets may cover
# it on Metal2. Those nets are routed again with the changed ones. A clock net is never freed: the pin
# is then left to the router, which stops if it finds no way in.
set freed [dict create]
set shape [odb::dbShape]
foreach row $rows {
  lassign $row number iterm before after
  if {$before ne "-" || $after eq "-"} continue
  set pin [$iterm getBBox]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set covers [expr {[[$via getBottomLayer] getName] eq "Metal1"}]
      } else {
        set covers [expr {[[$shape getTechLayer] getName] eq "Metal2"}]
      }
      if {!$covers} continue
      if {[$shape xMax] <= [$pin xMin] || [$shape xMin] >= [$pin xMax] ||
          [$shape yMax] <= [$pin yMin] || [$shape yMin] >= [$pin yMax]} continue
      if {[$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK"} {
        puts "ECO table line $number: clock net [$net getName] over [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is held"
      } else {
        dict set freed [$net getName] 1
      }
      break
    }
  }
}
puts "ECO nets freed [dict size $freed]: [dict keys $freed]"

# WIRES OF THE CHANGED NETS
# A net that only lost pins keeps its wires here, and the trim step cuts off the branches to the pins
# it lost. Every other changed net, one with a port and every freed one loses its wires and is routed
# again.
proc pin_names {ends} {
  lmap end $ends {list [lindex $end 0] [lindex $end 1]}
}

set rerouted [dict keys $freed]
set file [open $work/trim_pins.txt w]
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  set after [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  set before [expr {[dict exists $pins_before $name] ? [pin_names [dict get $pins_before $name]] : {}}]
  set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
  set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  if {$wire ne "NULL" && [llength $gained] == 0 && [llength $after] >= 2 && [llength [$net getBTerms]] == 0} {
    foreach pin $after state [lrepeat [llength $after] kept] {
      lappend trim_pins $pin $state
    }
    foreach pin $lost {
      lappend trim_pins $pin lost
    }
    foreach {pin state} $trim_pins {
      set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
      puts $file "$name [join $pin] $state [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    unset trim_pins
    continue
  }
  lappend rerouted $name
}
close $file

set file [open $work/rerouted_nets.txt w]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $file $name
}
close $file
set file [open $work/changed_nets.txt w]
foreach name $changed {
  puts $file $name
}
close $file
puts "ECO nets changed [llength $changed] (new $new_nets)"

# DONT_TOUCH
# A DEF does not carry dont_touch, so the cells and nets that hold it are listed for the database that
# is read back from the spliced DEF.
set file [open $work/dont_touch.txt w]
set held 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "inst [$inst getName]"
    incr held
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
    incr held
  }
}
close $file
puts "ECO dont_touch cells and nets $held"

write_def $work/patched.def
