# Top clock tree setup
source [file join $::env(PROJECT_SCRIPTS) top_query.tcl]
set ::block [ord::get_db_block]
set ::built_nets {}
set ::clock_roots {}
set ::register_members {}
set ::clock_path_cells {}
set ::clock_path_nets {}
set ::register_roots {}

# estimate clock wires on M5
set_wire_rc -clock -layer M5

proc point_of { iterm } {
  set box [$iterm getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# point a gap away from the macro edge that carries the pin
proc outside_point { iterm gap } {
  lassign [point_of $iterm] x y
  set box [[$iterm getInst] getBBox]
  set edges [dict create \
    west [list [expr { $x - [microns [$box xMin]] }] [expr { [microns [$box xMin]] - $gap }] $y] \
    east [list [expr { [microns [$box xMax]] - $x }] [expr { [microns [$box xMax]] + $gap }] $y] \
    south [list [expr { $y - [microns [$box yMin]] }] $x [expr { [microns [$box yMin]] - $gap }]] \
    north [list [expr { [microns [$box yMax]] - $y }] $x [expr { [microns [$box yMax]] + $gap }]]]
  set best ""
  dict for {side entry} $edges {
    if { $best eq "" || [lindex $entry 0] < [lindex $best 0] } {
      set best $entry
    }
  }
  return [lrange $best 1 2]
}

proc clock_buffer { name master x y } {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Name a net apart from its driver, because the SPEF reader takes the
# internal nodes of a net named like an instance for that instance's pins.
proc clock_net { name } {
  set name ${name}_net
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  lappend ::built_nets $name
  return $net
}

proc drive { inst net } {
  [$inst findITerm Y] connect $net
}

proc feed { inst net } {
  [$inst findITerm A] connect $net
}

# Return the path of a lead as corner points. It runs across first, then
# down a column of the die that no partition covers, because the top has no
# layer to cross a partition horizontally, and across again to its end.
proc lead_path { from to } {
  lassign $from x0 y0
  lassign $to x1 y1
  set blocked 0
  foreach box $::partition_boxes {
    lassign $box low_x low_y high_x high_y
    if { $x1 > $low_x && $x1 < $high_x && min($y0, $y1) < $high_y && max($y0, $y1) > $low_y } {
      set blocked 1
    }
  }
  if { !$blocked } {
    return [list $from [list $x1 $y0] $to]
  }
  set corridor ""
  set best ""
  foreach gap $::corridors {
    lassign $gap low high
    if { $x1 >= $low && $x1 <= $high } {
      return [list $from [list $x1 $y0] $to]
    }
    set x [expr { $x1 < $low ? $low + 2.0 : $high - 2.0 }]
    if { $best eq "" || abs($x - $x1) < $best } {
      set best [expr { abs($x - $x1) }]
      set corridor $x
    }
  }
  return [list $from [list $corridor $y0] [list $corridor $y1] $to]
}

# length in um of a lead's path
proc lead_length { from to } {
  set points [lead_path $from $to]
  set length 0.0
  foreach start [lrange $points 0 end-1] finish [lrange $points 1 end] {
    set length [expr { $length + abs([lindex $finish 0] - [lindex $start 0]) + abs([lindex $finish 1] - [lindex $start 1]) }]
  }
  return $length
}

# repeaters for a lead of some length, one every TOP_TRUNK_STEP um
proc lead_count { length } {
  return [expr { max(0, int(ceil($length / $::env(TOP_TRUNK_STEP))) - 1) }]
}

# Lead a net through repeaters spread evenly along its path, by default one
# every TOP_TRUNK_STEP um, and return the net at the far end.
proc lead_net { prefix net from to { count "" } } {
  set points [lead_path $from $to]
  set legs {}
  set length 0.0
  foreach start [lrange $points 0 end-1] finish [lrange $points 1 end] {
    set leg [expr { abs([lindex $finish 0] - [lindex $start 0]) + abs([lindex $finish 1] - [lindex $start 1]) }]
    lappend legs [list $start $finish $leg]
    set length [expr { $length + $leg }]
  }
  if { $count eq "" } {
    set count [lead_count $length]
  }
  for { set index 1 } { $index <= $count } { incr index } {
    set distance [expr { $length * $index / ($count + 1) }]
    foreach leg $legs {
      lassign $leg start finish leg_length
      if { $distance <= $leg_length || $leg eq [lindex $legs end] } {
        set fraction [expr { $leg_length > 0 ? min(1.0, $distance / $leg_length) : 0.0 }]
        set x [expr { [lindex $start 0] + $fraction * ([lindex $finish 0] - [lindex $start 0]) }]
        set y [expr { [lindex $start 1] + $fraction * ([lindex $finish 1] - [lindex $start 1]) }]
        break
      }
      set distance [expr { $distance - $leg_length }]
    }
    set repeater [clock_buffer ${prefix}_repeater_$index $::env(TOP_TRUNK_CELL) $x $y]
    feed $repeater $net
    set net [clock_net ${prefix}_repeater_$index]
    drive $repeater $net
  }
  return $net
}

# Put a leaf buffer beside each pin and return the leaves as {inst x y}.
proc leaf_buffers { prefix pins } {
  set leaves {}
  set index 0
  foreach pin $pins {
    lassign [outside_point $pin 1.0] x y
    set leaf [clock_buffer ${prefix}_leaf_$index $::env(TOP_LEAF_CELL) $x $y]
    set net [clock_net ${prefix}_leaf_$index]
    $pin disconnect
    $pin connect $net
    drive $leaf $net
    lappend leaves [list $leaf $x $y $pin]
    incr index
  }
  return $leaves
}

# Build a matched trunk from a root net to the partition pins of one clock.
# Each row's two leaves are fed from a tap in the channel that is equally
# far from both, and rows are paired upwards, each parent midway between
# its children, so that every pin sees the same wire and cells. The lead
# from the root to the trunk's centre is left to lead_trunks.
proc build_trunk { clock net driver_point pins offset { prefix "" } } {
  if { $prefix eq "" } {
    set prefix trunk_$clock
  }
  set x [expr { $::channel_x + $offset }]
  set rows {}
  foreach leaf [leaf_buffers $prefix $pins] {
    set row [expr { int(round([center_y [[lindex $leaf 3] getInst]] / 5.0)) }]
    dict lappend rows $row $leaf
  }
  set nodes {}
  set index 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set leaves [dict get $rows $row]
    if { [llength $leaves] != 2 } {
      error "a partition row near [expr { 5 * $row }] um holds [llength $leaves] $clock pins, not 2"
    }
    lassign [lindex $leaves 0] first first_x first_y
    lassign [lindex $leaves 1] second second_x second_y
    if { $first_y < $second_y } {
      lassign [list $second $second_x $second_y $first $first_x $first_y] \
        first first_x first_y second second_x second_y
    }
    set y [expr { (abs($x - $first_x) - abs($x - $second_x) + $first_y + $second_y) / 2.0 }]
    set y [expr { min($first_y, max($second_y, $y)) }]
    set tap [clock_buffer ${prefix}_row_$index $::env(TOP_TRUNK_CELL) $x $y]
    set tap_net [clock_net ${prefix}_row_$index]
    drive $tap $tap_net
    feed $first $tap_net
    feed $second $tap_net
    lappend nodes [list $tap $y]
    incr index
  }
  set level 0
  while { [llength $nodes] > 1 } {
    if { [llength $nodes] % 2 } {
      error "$clock trunk has an odd number of branches at level $level"
    }
    set parents {}
    set index 0
    foreach {upper lower} $nodes {
      set y [expr { ([lindex $upper 1] + [lindex $lower 1]) / 2.0 }]
      set parent [clock_buffer ${prefix}_node_${level}_$index $::env(TOP_TRUNK_CELL) $x $y]
      set parent_net [clock_net ${prefix}_node_${level}_$index]
      drive $parent $parent_net
      feed [lindex $upper 0] $parent_net
      feed [lindex $lower 0] $parent_net
      lappend parents [list $parent $y]
      incr index
    }
    set nodes $parents
    incr level
  }
  lassign [lindex $nodes 0] center center_y
  set root [clock_buffer ${prefix}_root $::env(TOP_TRUNK_CELL) {*}$driver_point]
  feed $root $net
  set root_net [clock_net ${prefix}_root]
  drive $root $root_net
  lappend ::trunk_leads [list $prefix $root_net $driver_point [list $x $center_y] $center]
  puts [format "Trunk %s: %d pins, centre at %.1f %.1f um" $clock [llength $pins] $x $center_y]
  return $root
}

# Lead every trunk's root to its centre through the same number of
# repeaters, the count of the longest lead, so that the clocks see the same
# cells up to the partitions. Counted lead by lead, two leads a few um apart
# in length can differ by one repeater, and the lead with the fewer and
# longer wires then loses more delay to the routed wire than the placement
# estimate that the trunk alignment pads are set by.
set ::trunk_leads {}
proc lead_trunks { } {
  set lengths [lmap lead $::trunk_leads { lead_length [lindex $lead 2] [lindex $lead 3] }]
  if { ![llength $lengths] } {
    return
  }
  set count [lead_count [tcl::mathfunc::max {*}$lengths]]
  foreach lead $::trunk_leads {
    lassign $lead prefix root_net from to center
    feed $center [lead_net $prefix $root_net $from $to $count]
  }
  puts [format "Trunk leads: %d repeaters each, paths of %.1f to %.1f um" $count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}

# Build a branch from a root net to a group of SRAM clock pins, with one
# buffer at the group's centre that drives a leaf beside each pin.
proc build_branch { name net driver_point pins } {
  set prefix branch_$name
  set leaves [leaf_buffers $prefix $pins]
  set x [mean [lmap leaf $leaves { lindex $leaf 1 }]]
  set y [mean [lmap leaf $leaves { lindex $leaf 2 }]]
  set center [clock_buffer ${prefix}_centre $::env(TOP_TRUNK_CELL) $x $y]
  set center_net [clock_net ${prefix}_centre]
  drive $center $center_net
  foreach leaf $leaves {
    feed [lindex $leaf 0] $center_net
  }
  set root [clock_buffer ${prefix}_root $::env(TOP_TRUNK_CELL) {*}$driver_point]
  feed $root $net
  set root_net [clock_net ${prefix}_root]
  drive $root $root_net
  feed $center [lead_net $prefix $root_net $driver_point [list $x $y]]
  puts [format "Branch %s: %d SRAM pins, centre at %.1f %.1f um" $name [llength $pins] $x $y]
  return $root
}

# Move a root's registers to a net of their own, driven by a buffer at their
# centre that is led from the root through repeaters, so that the builder
# makes a compact tree around them.
proc build_register_root { name net driver_point iterms } {
  set prefix registers_$name
  set xs {}
  set ys {}
  set members {}
  foreach iterm $iterms {
    lassign [point_of $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend members [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set gate [$iterm getInst]
    if { [string match ICG* [[$gate getMaster] getName]] } {
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend members [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]
        }
      }
    }
  }
  set x [mean $xs]
  set y [mean $ys]
  set center [clock_buffer ${prefix}_root $::env(TOP_TRUNK_CELL) $x $y]
  lappend ::register_roots $center
  set register_net [odb::dbNet_create $::block $prefix]
  $register_net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $register_net
  }
  drive $center $register_net
  set lead [clock_buffer ${prefix}_lead $::env(TOP_TRUNK_CELL) {*}$driver_point]
  feed $lead $net
  set lead_net [clock_net ${prefix}_lead]
  drive $lead $lead_net
  feed $center [lead_net $prefix $lead_net $driver_point [list $x $y]]
  dict set ::register_members [$lead getName] $members
  puts [format "Registers of %s: %d loads behind a root at %.1f %.1f um" $name [llength $iterms] $x $y]
  return $lead
}

# Give the clock and reset units' port registers roots of their own, so
# that they are clocked with the other port registers and not ahead of them.
# The asynchronous inputs are left out, because their bounds ignore clock
# latency and, through the shift bypass, they reach every reset.
set ::unit_port_registers {}
foreach name [port_register_names {clk_f clk_cfg scan_en scan_mode rst_n rst_cfg_n sync}] {
  foreach pattern $::env(TOP_CLOCK_UNIT) {
    if { [string match $pattern $name] } {
      dict set ::unit_port_registers $name 1
    }
  }
}
puts "Clock and reset unit port registers: [join [dict keys $::unit_port_registers] { }]"

proc unit_port_register { name } {
  return [dict exists $::unit_port_registers $name]
}

# unit of the registers behind a clock gate
proc gated_unit { gate } {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$load isInputSignal] } {
      return [lindex [split [string map {\\ {}} [[$load getInst] getName]] .] 0]
    }
  }
  return [$gate getName]
}

# Split a root's registers by the unit that owns them, because one tree
# over units at opposite ends of the die spread its arrivals over 300 ps.
# A unit of fewer than four registers joins the nearest unit within 60 um.
# The port registers and the strobes held in the middle keep roots of their
# own.
# Clock gates take roots apart from the ungated registers and join only
# other gates. A gate and its own tree put its registers 65 to 100 ps behind
# the ungated flops of the same root, and the pads match only the root's
# mean, so in top-route-7 the clk_q skew was 158 ps right after the tree.
proc register_clusters { iterms } {
  set clusters {}
  foreach iterm $iterms {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set unit [lindex [split $name .] 0]
    if { [unit_port_register $name] } {
      set unit ${unit}_ports
    }
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set unit [gated_unit [$iterm getInst]]_gated
    }
    foreach pattern $::env(TOP_STROBE_CELLS) {
      if { [string match $pattern $name] } {
        set unit strobes
      }
    }
    dict lappend clusters $unit $iterm
  }
  set merged 1
  while { $merged } {
    set merged 0
    set centres {}
    dict for {unit members} $clusters {
      dict set centres $unit [list [mean [lmap iterm $members { lindex [point_of $iterm] 0 }]] \
        [mean [lmap iterm $members { lindex [point_of $iterm] 1 }]]]
    }
    dict for {unit members} $clusters {
      if { [llength $members] >= 4 || [string match *_ports $unit] || $unit eq "strobes" } {
        continue
      }
      lassign [dict get $centres $unit] x y
      set nearest ""
      set best 60.0
      dict for {other centre} $centres {
        lassign $centre other_x other_y
        set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
        if { $other ne $unit && ![string match *_ports $other] && $other ne "strobes" && $distance < $best
          && [string match *_gated $other] == [string match *_gated $unit] } {
          set nearest $other
          set best $distance
        }
      }
      if { $nearest ne "" } {
        dict lappend clusters $nearest {*}$members
        dict unset clusters $unit
        set merged 1
        break
      }
    }
  }

  # Halve a unit that spans more than TOP_CLUSTER_SPAN um across its longer
  # side, because the builder's tree over the gather's 250 um strip spread
  # its arrivals over 120 ps.
  set split 1
  while { $split } {
    set split 0
    dict for {unit members} $clusters {
      set xs [lmap iterm $members { lindex [point_of $iterm] 0 }]
      set ys [lmap iterm $members { lindex [point_of $iterm] 1 }]
      set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
      set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { max($width, $height) <= $::env(TOP_CLUSTER_SPAN) || [llength $members] < 8 } {
        continue
      }
      set axis [expr { $height > $width ? 1 : 0 }]
      set sorted [lsort -real -index 1 [lmap iterm $members { list $iterm [lindex [point_of $iterm] $axis] }]]
      set half [expr { [llength $sorted] / 2 }]
      dict unset clusters $unit
      dict set clusters ${unit}_0 [lmap entry [lrange $sorted 0 [expr { $half - 1 }]] { lindex $entry 0 }]
      dict set clusters ${unit}_1 [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
      set split 1
      break
    }
  }
  return $clusters
}

# the clock unit's muxes and root gates
proc unit_clock_cell { inst } {
  if { ![regexp {^(AO22|ICG)} [[$inst getMaster] getName]] } {
    return 0
  }
  set output [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]]
  if { [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    return 0
  }
  foreach pattern $::env(TOP_CLOCK_UNIT) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc slvt { master } {
  regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL} name
  return [[ord::get_db] findMaster $name]
}

# find the channel between the partition columns
set centers {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TOP_PARTITION_MASTER) } {
    lappend centers [center_x $inst]
  }
}
set ::channel_x [mean $centers]

# find the columns of the die that no partition covers
set spans {}
set ::partition_boxes {}
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(TOP_PARTITION_MASTER) } {
    set box [$inst getBBox]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
    lappend ::partition_boxes [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set die [$::block getDieArea]
set ::corridors {}
set edge [microns [$die xMin]]
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if { $low > $edge } {
    lappend ::corridors [list $edge $low]
  }
  set edge [expr { max($edge, $high) }]
}
if { [microns [$die xMax]] > $edge } {
  lappend ::corridors [list $edge [microns [$die xMax]]]
}
puts "Lead corridors: $::corridors"

# Put the unit's clock path in SLVT and size the dividers up, so that the
# divided clocks leave their flops without a weak inverter and slow slew.
set roots {}
foreach inst [$::block getInsts] {
  if { ![unit_clock_cell $inst] } {
    continue
  }
  $inst swapMaster [slvt [[$inst getMaster] getName]]
  lappend ::clock_path_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] || ![string match INV* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      set inverter [$driver getInst]
      set net [[$inverter findITerm A] getNet]
      set flop ""
      for { set depth 0 } { $depth < 4 && $flop eq "" && $net ne "NULL" } { incr depth } {
        foreach source [$net getITerms] {
          if { ![$source isOutputSignal] } {
            continue
          }
          set cell [$source getInst]
          if { [string match SDFH* [[$cell getMaster] getName]] } {
            set flop $cell
            set flop_net $net
          } elseif { [string match BUF* [[$cell getMaster] getName]] } {
            set net [[$cell findITerm A] getNet]
          } else {
            set net NULL
          }
        }
      }
      if { $flop eq "" } {
        continue
      }
      # Take the inverter straight from the flop, past buffers that repair
      # put in for the flop's logic loads.
      if { [[$inverter findITerm A] getNet] ne $flop_net } {
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $flop_net
      }
      $flop swapMaster [[ord::get_db] findMaster $::env(TOP_DIVIDER_CELL)]
      $inverter swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
      lappend ::clock_path_cells [$flop getName] [$inverter getName]

      # Put the divider's logic loads behind a buffer of their own, so that
      # repair of that logic no longer changes the load on the clock path.
      set loads {}
      foreach load [$flop_net getITerms] {
        if { [$load isInputSignal] && [$load getInst] ne $inverter } {
          lappend loads $load
        }
      }
      set ports [$flop_net getBTerms]
      if { [llength $loads] || [llength $ports] } {
        lassign [point_of [$inverter findITerm A]] x y
        set buffer [clock_buffer divider_fanout_[llength $::clock_path_cells] BUFx4f_ASAP7_75t_SL $x $y]
        set fanout [odb::dbNet_create $::block divider_fanout_[llength $::clock_path_cells]]
        foreach load $loads {
          $load disconnect
          $load connect $fanout
        }
        foreach port $ports {
          $port disconnect
          $port connect $fanout
        }
        feed $buffer $flop_net
        drive $buffer $fanout
        lappend ::clock_path_nets [$fanout getName]
      }
      lappend ::clock_path_nets [$flop_net getName]
      puts "Divider [$flop getName] now $::env(TOP_DIVIDER_CELL), [$inverter getName] INVx4"
    }
  }
  set output [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]]
  if { [$output getNet] ne "NULL" } {
    lappend roots [list $inst [$output getNet]]
  }
}

# Sort each root's loads into partition pins, SRAM pins, root gates, reset
# copies and the rest, and give the rest a root buffer of its own for the
# builder. Each reset copy hangs on the leaf of its partition's clock pin,
# where the repair hook pads it to the partition's own registers.
set offsets [dict create clk_f -2.4 clk_h 0.0 clk_q 2.4]
set copy_partitions {}
foreach entry [partition_feeders $::env(TOP_RESET_COPIES)] {
  lassign $entry inst pin
  dict set copy_partitions [$inst getName] [$pin getInst]
}
set ::reset_copies {}
foreach entry $roots {
  lassign $entry driver net
  set name [$net getName]
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_point [point_of $iterm]
    }
  }
  set partitions {}
  set srams {}
  set registers {}
  set copies {}
  set units 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $copy_partitions [$inst getName]] } {
      lappend copies $iterm
    } elseif { $master eq $::env(TOP_PARTITION_MASTER) } {
      dict lappend partitions [[$iterm getMTerm] getName] $iterm
    } elseif { $master eq $::env(TOP_SRAM_MASTER) } {
      lappend srams $iterm
    } elseif { ![unit_clock_cell $inst] } {
      lappend registers $iterm
    } else {
      incr units
    }
  }
  set clusters [register_clusters $registers]

  # Feed the register leads and the SRAM branch of a root that also feeds a
  # trunk or a root gate from one buffer of their own, so that the unit's
  # cell drives only that buffer and the trunk root or gate. In top-route-9
  # the gate u_gate_f drove the clk_f trunk root and 13 leads (33.8 fF) at a
  # 182 ps slew, 91.7 ps of the clk_f insertion (run record top-route-8
  # traced, Clock insertion, skew and windows).
  set lead_source $net
  if { ([dict size $partitions] || $units) && [dict size $clusters] + [llength $srams] > 1 } {
    set fanout [clock_buffer registers_${name}_fanout $::env(TOP_TRUNK_CELL) {*}$driver_point]
    feed $fanout $net
    set lead_source [clock_net registers_${name}_fanout]
    drive $fanout $lead_source
    puts [format "Root %s: %d register leads and %d SRAM pins behind [$fanout getName]" \
      $name [dict size $clusters] [llength $srams]]
  }
  dict for {module iterms} $clusters {
    set root [build_register_root ${name}_$module $lead_source $driver_point $iterms]
    lappend ::clock_roots [list registers ${name}_$module $root]
  }
  dict for {clock pins} $partitions {
    set root [build_trunk $clock $net $driver_point $pins [dict get $offsets $clock]]
    lappend ::clock_roots [list trunk $clock $root]
    foreach iterm $copies {
      set partition [dict get $copy_partitions [[$iterm getInst] getName]]
      $iterm disconnect
      $iterm connect [[$partition findITerm $clock] getNet]
      lappend ::reset_copies [list [$iterm getInst] $partition $clock]
    }
    set copies {}
  }
  if { [llength $copies] } {
    error "reset copies on [$net getName] have no partition clock to hang on"
  }
  if { [llength $srams] } {
    set root [build_branch $name $lead_source $driver_point $srams]
    lappend ::clock_roots [list branch $name $root]
  }
}

lead_trunks

# Lead each clock port that feeds registers alone to its registers' units
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
foreach bterm [$::block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [lsearch -exact $sources [$bterm getName]] < 0 } {
    continue
  }
  set registers {}
  set unit 0
  foreach iterm [$net getITerms] {
    if { [unit_clock_cell [$iterm getInst]] } {
      set unit 1
    }
    lappend registers $iterm
  }
  if { $unit || ![llength $registers] } {
    continue
  }
  set box [$bterm getBBox]
  set port_point [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  dict for {module iterms} [register_clusters $registers] {
    set root [build_register_root [$net getName]_$module $net $port_point $iterms]
    lappend ::clock_roots [list registers [$net getName]_$module $root]
  }

  # Keep the builder off the port's net, which now feeds only the leads.
  # Given that net, the builder takes no lead input for a sink and left one
  # lead of clk_cfg unconnected, so the register port's gated flops had no clock.
  lappend ::built_nets [$net getName]
}

# Put a buffer at each clock port that feeds the clock unit, so that the
# dividers and muxes take the pin through a cell of their own. The trunks are
# matched again after the tree, so the buffer moves every clock alike.
foreach bterm [$::block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [lsearch -exact $sources [$bterm getName]] < 0 } {
    continue
  }
  set unit 0
  foreach iterm [$net getITerms] {
    if { [unit_clock_cell [$iterm getInst]] } {
      set unit 1
    }
  }
  if { !$unit } {
    continue
  }
  set box [$bterm getBBox]
  set buffer [clock_buffer [$bterm getName]_port_buffer $::env(TOP_TRUNK_CELL) \
    [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  set port_net [clock_net [$bterm getName]_port_buffer]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  feed $buffer $net
  drive $buffer $port_net
  lappend ::clock_path_cells [$buffer getName]
  lappend ::clock_path_nets [$port_net getName]
  lappend ::built_nets [$net getName]
  puts "Clock port [$bterm getName]: [$buffer getName] ahead of the clock unit"
}

# supply the new buffers
global_connect

# Legalize the new buffers and hold each register root in place for the
# builder. The builder copies the driver of a clock net whose loads lie in
# groups far apart, unless that driver is fixed, and feeds each copy from
# the driver's own input: a copy of a register root would take its flops
# off the root, ahead of the pads that the repair hook puts in at the root.
# The repair hook releases the roots.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach root $::register_roots {
  $root setPlacementStatus FIRM
}
puts "Register roots held for the builder: [llength $::register_roots]"

# Give the builder every clock net with registers behind it, except the
# built ones and the clock unit's own, so that it leaves the trunks alone.
set register_nets {}
foreach net [$::block getNets] {
  if { [$net getSigType] ne "CLOCK" || [lsearch -exact $::built_nets [$net getName]] >= 0 } {
    continue
  }
  set unit 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [unit_clock_cell [$iterm getInst]] } {
      set unit 1
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { !$unit && $loads } {
    lappend register_nets [$net getName]
  }
}
puts "Register trees for [llength $register_nets] nets: [join $register_nets { }]"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $register_nets]]
