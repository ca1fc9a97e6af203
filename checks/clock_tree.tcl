set input $::env(CHECK_DB)
set clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner {slow fast} {
    foreach mode {func shift} {
      read_spef -scene ${mode}_$corner $::env(CHECK_SPEF)/$corner.spef
    }
  }
} else {
  estimate_parasitics -placement
}

set failures 0
proc check {passed text} {
  global failures
  if {$passed} {
    puts "CHECK pass  $text"
  } else {
    puts "CHECK FAIL  $text"
    incr failures
  }
}

# Early and late arrival of the rising clock edge at a pin, derates included.
proc arrival {pin clock scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 4 $pin
  }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "CHECK no arrival of $clock at [get_full_name $pin] in $scene"
  }
  list $early $late
}

# Largest rising or falling slew at a pin.
proc slew {pin scene} {
  with_output_to_variable text {
    report_slews -scenes $scene $pin
  }
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {![llength $values]} {
    error "CHECK no slew at [get_full_name $pin] in $scene"
  }
  tcl::mathfunc::max {*}$values
}

# CLOCK TREES
# Insertion is the latest late arrival at any sink. Skew is the spread of the sinks' mean arrivals, the
# OCV derates being a timing margin and not a property of the tree. SRAM clock pins count as sinks and may
# be up to sram_lead ahead of the register mean. Clock gates are no sinks.
set insertion_limit 3.0
set skew_limit 0.6
set sram_lead 0.3
set sram_slew_limit 0.2
set_mode func
foreach clock {core pix ring} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $macro_master} {
      lappend srams $pin
    } elseif {![string match sg13g2_*gcp* [get_property $cell ref_name]]} {
      lappend registers $pin
    }
  }
  foreach corner {slow fast} {
    set scene func_$corner
    set means {}
    set latest 0.0
    foreach pin $registers {
      lassign [arrival $pin $clock $scene] early late
      lappend means [expr {($early + $late) / 2}]
      set latest [expr {max($latest, $late)}]
    }
    set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set sram_means {}
    foreach pin $srams {
      if {[catch {arrival $pin $clock $scene} times]} continue
      lassign $times early late
      lappend sram_means [expr {($early + $late) / 2}]
      set latest [expr {max($latest, $late)}]
    }
    set all [concat $means $sram_means]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    check [expr {$latest <= $insertion_limit}] [format "%s %s: insertion %.3f ns (at most %.1f)" $clock $corner $latest $insertion_limit]
    check [expr {$skew <= $skew_limit}] [format "%s %s: skew %.3f ns over %d registers and %d SRAM clock pins (at most %.1f)" \
      $clock $corner $skew [llength $registers] [llength $sram_means] $skew_limit]
    if {[llength $sram_means]} {
      set lead [expr {$mean - [tcl::mathfunc::min {*}$sram_means]}]
      set lag [expr {[tcl::mathfunc::max {*}$sram_means] - $mean}]
      check [expr {$lead <= $sram_lead && $lag <= $sram_lead}] [format "%s %s: SRAM clock pins from %.3f ns ahead to %.3f ns behind the register mean %.3f ns (at most %.1f either way)" \
        $clock $corner $lead $lag $mean $sram_lead]
    }
    if {$corner eq "slow" && [llength $sram_means]} {
      set worst [tcl::mathfunc::max {*}[lmap pin $srams {expr {[catch {arrival $pin $clock $scene}] ? [continue] : [slew $pin $scene]}}]]
      check [expr {$worst <= $sram_slew_limit}] [format "%s slow: clock slew at the SRAM pins at most %.3f ns (at most %.1f)" $clock $worst $sram_slew_limit]
    }
  }
}

if {$failures} {
  error "CHECK $failures failed"
}
