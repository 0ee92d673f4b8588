# Top clock tree figures

# Load the arrival helpers, which a written SDC leaves out.
if { [info commands ::clock_arrival::latencies] eq "" } {
  source /opt/signoff/sdc.tcl
}

proc mean { values } {
  return [expr { [llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0 }]
}

# arrival in ps of each clock at one pin, by corner
proc pin_arrivals { name } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner time} $corners {
      dict set found $clock $corner [expr { $time * 1e12 }]
    }
  }
  return $found
}

# clock pins of the partitions, by partition
proc partition_clock_pins { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::env(TOP_PARTITION_MASTER) } {
      continue
    }
    foreach clock $::env(TOP_PARTITION_CLOCKS) {
      dict lappend found [$inst getName] [$inst getName]/$clock
    }
  }
  return $found
}

# arrival of the pin's own clock at every partition clock pin, by corner
proc partition_arrivals { } {
  set found {}
  dict for {inst pins} [partition_clock_pins] {
    foreach name $pins {
      set clock [lindex [split $name /] end]
      set arrivals [pin_arrivals $name]
      if { [dict exists $arrivals $clock] } {
        dict set found $name [dict get $arrivals $clock]
      }
    }
  }
  return $found
}

# clock tree path of a partition view, in ps
proc view_latency { clock kind { corner slow } } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if { [string match *$::env(TOP_PARTITION_MASTER)* [file tail $lib]] } {
      set text [read [set channel [open $lib]]]
      close $channel
      set start [string first "pin(\"$clock\")" $text]
      set body [string range $text $start [expr { $start + 1200 }]]
      set pattern "timing_type : ${kind}_clock_tree_path;"
      append pattern {\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
      if { [regexp $pattern $body -> value] } {
        return $value
      }
    }
  }
  return ""
}

# Tell whether a clock pin belongs to a tree register. Units held at the
# root, clock gates, macros and the lockup latches, which act only in shift,
# are left out.
proc tree_sink { pin } {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [[$inst getMaster] isBlock] || [regexp {^(ICG|DLL)} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach pattern $::env(TOP_CLOCK_UNIT) {
    if { [string match $pattern [get_full_name [$pin instance]]] } {
      return 0
    }
  }
  return 1
}

# Write insertion and skew at the top's registers, the partition pins and the
# SRAMs, with the window of all clocks at the partition pins.
proc write_top_clock_report { file_name } {
  set registers [::clock_arrival::latencies]
  set pins [partition_arrivals]
  set report [open $file_name w]
  foreach corner {slow fast} {
    set own {}
    puts $report "Clock arrival at $corner (ps), top registers and SRAMs"
    puts $report [format "%-8s %6s %8s %8s %8s %8s" clock sinks mean least most skew]
    dict for {clock sinks} $registers {
      set values {}
      dict for {pin corners} $sinks {
        if { [dict exists $corners $corner] } {
          lappend values [expr { [dict get $corners $corner] * 1e12 }]
        }
      }
      if { ![llength $values] } {
        continue
      }
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      puts $report [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] \
        [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] $least $most [expr { $most - $least }]]
    }

    puts $report "\nTree sinks at $corner (ps), flops outside the clock and reset units, and the SRAMs"
    puts $report [format "%-8s %6s %8s %8s %8s %8s" clock sinks mean least most skew]
    dict for {clock sinks} $registers {
      set values {}
      dict for {pin corners} $sinks {
        if { ![dict exists $corners $corner] || ![tree_sink $pin] } {
          continue
        }
        lappend values [expr { [dict get $corners $corner] * 1e12 }]
      }
      foreach inst [[ord::get_db_block] getInsts] {
        if { [[$inst getMaster] getName] eq $::env(TOP_SRAM_MASTER) } {
          dict for {name arrivals} [pin_arrivals [$inst getName]/$::env(TOP_SRAM_CLOCK_PIN)] {
            if { $name eq $clock } {
              lappend values [dict get $arrivals $corner]
            }
          }
        }
      }
      if { ![llength $values] } {
        continue
      }
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      dict set own $clock [list $least $most]
      puts $report [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $values] \
        [mean $values] $least $most [expr { $most - $least }]]
    }

    puts $report [format "\n%-8s %-16s %6s %8s %8s %8s" clock unit sinks mean least most]
    dict for {clock sinks} $registers {
      set units {}
      dict for {pin corners} $sinks {
        if { [dict exists $corners $corner] } {
          set unit [lindex [split [get_full_name $pin] ./] 0]
          dict lappend units $unit [expr { [dict get $corners $corner] * 1e12 }]
        }
      }
      dict for {unit values} $units {
        puts $report [format "%-8s %-16s %6d %8.1f %8.1f %8.1f" $clock $unit [llength $values] \
          [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      }
    }
    set flat {}
    puts $report "\nPartition clock pins at $corner (ps), top's part"
    set window {}
    foreach clock $::env(TOP_PARTITION_CLOCKS) {
      set values {}
      dict for {name corners} $pins {
        if { [lindex [split $name /] end] eq $clock && [dict exists $corners $corner] } {
          lappend values [dict get $corners $corner]
        }
      }
      if { ![llength $values] } {
        continue
      }
      lappend window {*}$values
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      puts $report [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f   view %s / %s" $clock [llength $values] \
        [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] $least $most [expr { $most - $least }] \
        [view_latency $clock min $corner] [view_latency $clock max $corner]]
      dict set flat $clock [list [expr { $least + [view_latency $clock min $corner] }] \
        [expr { $most + [view_latency $clock max $corner] }]]
    }
    if { [llength $window] } {
      puts $report [format "window over all partition clock pins %.1f ps" \
        [expr { [tcl::mathfunc::max {*}$window] - [tcl::mathfunc::min {*}$window] }]]
    }
    puts $report "\nFlat arrival at $corner (ps), tree sinks with the partitions' own by their views"
    puts $report [format "%-8s %8s %8s %8s" clock least most skew]
    dict for {clock span} $flat {
      lassign $span least most
      if { [dict exists $own $clock] } {
        lassign [dict get $own $clock] own_least own_most
        set least [expr { min($least, $own_least) }]
        set most [expr { max($most, $own_most) }]
      }
      puts $report [format "%-8s %8.1f %8.1f %8.1f" $clock $least $most [expr { $most - $least }]]
    }
    puts $report ""
    dict for {inst names} [partition_clock_pins] {
      set line [format "%-9s" $inst]
      set values {}
      foreach name $names {
        if { [dict exists $pins $name $corner] } {
          set value [dict get $pins $name $corner]
          lappend values $value
          append line [format " %s %7.1f" [lindex [split $name /] end] $value]
        }
      }
      if { [llength $values] } {
        append line [format "  window %5.1f" [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
      }
      puts $report $line
    }

    puts $report "\nSRAM clock pins at $corner (ps)"
    foreach inst [[ord::get_db_block] getInsts] {
      if { [[$inst getMaster] getName] ne $::env(TOP_SRAM_MASTER) } {
        continue
      }
      dict for {clock corners} [pin_arrivals [$inst getName]/$::env(TOP_SRAM_CLOCK_PIN)] {
        if { [dict exists $corners $corner] } {
          puts $report [format "%-28s %-7s %7.1f" [$inst getName] $clock [dict get $corners $corner]]
        }
      }
    }
    puts $report ""
  }
  close $report
  puts [exec cat $file_name]
}

# Write setup slack at the slow corner and hold slack at the fast one, by clock.
proc write_slack_by_clock { file_name } {
  set report [open $file_name w]
  foreach {kind corner} {max slow min fast} {
    foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
      set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $kind \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      if { ![llength $paths] } {
        continue
      }
      set worst ""
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
        if { $slack < 0 } {
          set total [expr { $total + $slack }]
          incr failing
        }
      }
      puts $report [format "%-5s %-4s %-8s WNS %8.1f TNS %10.1f ps %5d failing" \
        [expr { $kind eq "max" ? "setup" : "hold" }] $corner $clock $worst $total $failing]
    }
  }
  close $report
  puts [exec cat $file_name]
}
