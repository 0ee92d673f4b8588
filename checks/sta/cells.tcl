# Cell counts and areas

proc square_microns { master dbu } {
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# Fill, decap and tap cells carry no logic and count in neither figure.
proc physical_only { master } {
  return [expr { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ||
                 [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] }]
}

if { [catch {
  foreach name {CHECK_DB CHECK_SYNTH_DB CHECK_OUTPUT} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      error "$name is not set"
    }
  }
  foreach {label path} [list "final database" $::env(CHECK_DB) "synthesis database" $::env(CHECK_SYNTH_DB)] {
    if { ![file readable $path] } {
      error "$label missing: $path"
    }
  }

  # count the final database's cells by kind
  puts "cells: reading $::env(CHECK_DB)"
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set table [open $::env(CHECK_OUTPUT).part w]
  puts $table "design\t[$block getName]\tfinal\t[clock format [file mtime $::env(CHECK_DB)] -format {%Y-%m-%d %H:%M}]"
  set counts [dict create cells 0 slvt 0 physical 0]
  set cell_area 0.0
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      dict lappend blocks [$master getName] [square_microns $master $dbu]
      continue
    }
    if { [physical_only $master] } {
      dict incr counts physical
      continue
    }
    dict incr counts cells
    if { [string match *_SL [$master getName]] } {
      dict incr counts slvt
    }
    set cell_area [expr { $cell_area + [square_microns $master $dbu] }]
  }
  dict for {kind count} $counts {
    puts $table "count\t$kind\t$count"
    puts "cells: $kind $count"
  }
  puts $table [format "area\tcells\t%.3f" $cell_area]
  dict for {name areas} $blocks {
    puts $table [format "block\t%s\t%d\t%.3f" $name [llength $areas] [tcl::mathop::+ {*}$areas]]
    puts "cells: [llength $areas] $name"
  }
  set core [$block getCoreArea]
  puts $table [format "area\tcore\t%.3f" [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]]

  # add up the synthesized netlist, which the starting utilization counts
  set synth [odb::dbDatabase_create]
  odb::read_db $synth $::env(CHECK_SYNTH_DB)
  set synth_block [[$synth getChip] getBlock]
  set synth_dbu [$synth_block getDbUnitsPerMicron]
  set synth_area 0.0
  foreach inst [$synth_block getInsts] {
    set synth_area [expr { $synth_area + [square_microns [$inst getMaster] $synth_dbu] }]
  }
  puts $table [format "area\tsynthesis\t%.3f" $synth_area]
  close $table
  file rename -force $::env(CHECK_OUTPUT).part $::env(CHECK_OUTPUT)
  puts "cells: wrote $::env(CHECK_OUTPUT)"
} message] } {
  puts "cells: ERROR $message"
  exit 1
}
exit 0
