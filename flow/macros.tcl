# Macro placement of level qae, from the data flow
#
# Every macro has its pins on the west edge on M4, so R0 faces its pins west and MY faces them east.
# Macros sit in pairs facing each other across a channel that holds their pin logic, and the backs of
# neighbouring pairs abut. Only R0 and MY are used, never a 90 degree turn.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Order by the last index in the instance name (quarter, bank, way).
proc by_index {insts} {
  set keyed {}
  foreach inst $insts {
    set index 0
    regexp {.*[^0-9]([0-9]+)[^0-9]*$} [$inst getName] -> index
    lappend keyed [list $index [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
}

proc by_name {insts} {
  set keyed [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap item [lsort -index 0 $keyed] {lindex $item 1}]
}

# A group is complete, or absent while the core is a stub; an absent group leaves its slots empty.
proc slots {what insts count} {
  if {[llength $insts] == 0} {
    puts "macros: no $what in the netlist, their $count slots stay empty"
    return [lrepeat $count ""]
  }
  if {[llength $insts] != $count} {
    error "macros: found [llength $insts] $what, expected $count"
  }
  return $insts
}

proc width_of {master} {
  return [expr {[[[ord::get_db] findMaster $master] getWidth] / double($::dbu)}]
}

proc height_of {master} {
  return [expr {[[[ord::get_db] findMaster $master] getHeight] / double($::dbu)}]
}

proc put {inst x y orientation} {
  if {$inst eq ""} {
    return
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Channels between macros take their pin escapes and wide buses, so cells fill them only partly.
proc channel_blockage {x0 y0 x1 y1 {density ""}} {
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity [expr {$density eq "" ? $::channel_density : $density}]
}

# Place pairs left to right from x, each pair facing inward across its channel.
proc place_pairs {insts master x y channel {density ""}} {
  foreach {west east} $insts {
    put $west $x $y MY
    set x [expr {$x + [width_of $master]}]
    channel_blockage $x $y [expr {$x + $channel}] [expr {$y + [height_of $master]}] $density
    set x [expr {$x + $channel}]
    put $east $x $y R0
    set x [expr {$x + [width_of $master]}]
  }
  return $x
}

# DAT FIFOs: in or out by the clock on the write port
set dat_in {}
set dat_out {}
foreach inst [macros_of fakeregfile_64x64] {
  set write_clocks [lmap clock [get_property [get_pins [$inst getName]/wclk] clocks] {get_name $clock}]
  if {"clk_mesh" in $write_clocks} {
    lappend dat_in $inst
  } elseif {"clk_q" in $write_clocks} {
    lappend dat_out $inst
  } else {
    error "macros: [$inst getName] is written on neither clk_mesh nor clk_q ($write_clocks)"
  }
}
set dat_in [slots "DAT-in FIFOs" [by_index $dat_in] 4]
set dat_out [slots "DAT-out FIFOs" [by_index $dat_out] 4]
set banks [slots banks [by_index [macros_of fakeram_256x128]] 4]
set tags [slots tags [by_index [macros_of fakeram7_64x28]] 4]
set waiter [slots "waiter RAMs" [macros_of fakeram7_256x34] 1]

set tickets {}
set sequences {}
foreach inst [macros_of fakeregfile_128x64] {
  if {[string match -nocase *seq* [$inst getName]]} {
    lappend sequences $inst
  } else {
    lappend tickets $inst
  }
}
set tickets [slots "ticket RAMs" [by_name $tickets] 2]
set sequences [slots "sequence RAMs" [by_name $sequences] 2]

# East column, flush with the east core edge
set column_width [expr {4 * [width_of fakeram_256x128] + 2 * $bank_channel}]
set column_x [expr {$core_x1 - $column_width}]

# DAT FIFOs under the DAT pins, in west of out as the pins are
set fifo_y [expr {$core_y1 - $port_strip - [height_of fakeregfile_64x64]}]
place_pairs [concat $dat_in $dat_out] fakeregfile_64x64 $column_x $fifo_y $fifo_channel $east_channel_density

channel_blockage $core_x0 [expr {$core_y1 - $port_strip}] $column_x $core_y1 $port_strip_density

# Banks straight below, across the fill channel
set bank_y [expr {$fifo_y - $fifo_bank_channel - [height_of fakeram_256x128]}]
channel_blockage $column_x [expr {$bank_y + [height_of fakeram_256x128]}] $core_x1 $fifo_y $east_channel_density
place_pairs $banks fakeram_256x128 $column_x $bank_y $bank_channel

# The rows under the banks take the merge of the four banks' read data, whose inputs arrive from
# both bank channels at once, so cells fill them only partly too.
channel_blockage $column_x $core_y0 $core_x1 $bank_y $strip_density

# Tickets and sequences west of bank 0, tickets at the south edge. The column stands a channel
# apart from bank 0, and a row gap parts the tickets from the sequences, so that the S2 and S3 nets
# between the command buffer, the pair channels and the banks cross it on rows rather than on M6
# over the macros.
set pair_width [expr {2 * [width_of fakeregfile_128x64] + $pair_channel}]
set pair_x [expr {$column_x - $column_channel - $pair_width}]

# The column's register files have M6 straps of their own, which only an M7 strap of the core grid
# joins to the mesh. The column moves west by whole sites until an M7 strap crosses the west macros
# at least 3 um inside their edges, which with the pair's spacing puts one inside the east ones too.
set strap_x0 [expr {$core_x0 + $m7_strap_offset}]
set register_width [width_of fakeregfile_128x64]
proc strap_inside {x0 x1} {
  set first [expr {int(ceil(($x0 - $::strap_x0) / $::m7_strap_pitch))}]
  for {set strap $first} {$::strap_x0 + $strap * $::m7_strap_pitch < $x1} {incr strap} {
    set left [expr {$::strap_x0 + $strap * $::m7_strap_pitch}]
    if {$left >= $x0 && $left + $::m7_strap_width <= $x1} {
      return 1
    }
  }
  return 0
}
set shift 0
while {!([strap_inside [expr {$pair_x + 3.0}] [expr {$pair_x + $register_width - 3.0}]]
         && [strap_inside [expr {$pair_x + $pair_width - $register_width + 1.0}] [expr {$pair_x + $pair_width - 1.0}]])} {
  set pair_x [expr {$pair_x - $site_width}]
  incr shift
  if {$shift * $site_width > $m7_strap_pitch} {
    error "macros: no place for the ticket column under an M7 strap"
  }
}
puts [format "macros: ticket column moved %.3f um west onto an M7 strap" [expr {$shift * $site_width}]]
channel_blockage [expr {$pair_x + $pair_width}] $core_y0 $column_x [expr {$bank_y + [height_of fakeram_256x128]}]
place_pairs $tickets fakeregfile_128x64 $pair_x $core_y0 $pair_channel
set gap_y [expr {$core_y0 + [height_of fakeregfile_128x64]}]
channel_blockage $pair_x $gap_y [expr {$pair_x + $pair_width}] [expr {$gap_y + $column_gap}]
set sequence_y [expr {$gap_y + $column_gap}]
place_pairs $sequences fakeregfile_128x64 $pair_x $sequence_y $pair_channel

# Tags stacked on the east sequence RAM, pins west toward the lookup logic. A tag's top pin ends
# 48 nm below its edge, so abutted tags left the router no room there: they keep a halo apart.
set tag_x [expr {$pair_x + $pair_width - [width_of fakeram7_64x28]}]
set tag_y [expr {$sequence_y + [height_of fakeregfile_128x64]}]
foreach tag $tags {
  put $tag $tag_x $tag_y R0
  set tag_y [expr {$tag_y + [height_of fakeram7_64x28] + $macro_halo_y}]
}

# Waiter against the head ticket RAM, pins west toward the command buffer
put [lindex $waiter 0] [expr {$pair_x - [width_of fakeram7_256x34]}] $core_y0 R0
