# Spare cells of level qae for metal-only changes, in islands over the standard-cell rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "spares: [$inst getName] drives no net"
}

# Cut a list of points {x y} into count groups of about equal size, across the longer side each time.
proc spare_split {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc spare_row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# The centre of a group is the cell nearest its mean that stands on a row. Global placement leaves
# some cells over halos, and the mean itself may fall on a macro.
proc spare_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set keyed [lmap point $points {
    list [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}] $point
  }]
  foreach item [lsort -integer -index 0 $keyed] {
    if {[spare_row_at {*}[lindex $item 1]] ne "NULL"} {
      return [lindex $item 1]
    }
  }
  error "spares: no cell of a group stands on a row"
}

# One island: its cells and tie, then a block of spare_rows lines laid from the centre upward, or
# downward where the row above ends. Detailed placement legalizes the block afterwards.
proc spare_island {name x y} {
  set db [ord::get_db]
  set cells {}
  set index 0
  foreach {master count} $::spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $::block [$db findMaster $master$::spare_flavour] spare_${name}_$index]
      incr index
    }
  }
  set tie [odb::dbInst_create $::block [$db findMaster $::spare_tie] spare_${name}_tie]
  set low [odb::dbNet_create $::block spare_${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $::spare_clock
      } else {
        $iterm connect $low
      }
    }
  }

  set members [concat [list $tie] $cells]
  set total 0
  foreach inst $members {
    incr total [[$inst getMaster] getWidth]
  }
  set line_limit [expr {$total / $::spare_rows}]
  set lines [list {}]
  set line_width 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$line_width > 0 && $line_width + $width > $line_limit && [llength $lines] < $::spare_rows} {
      lappend lines {}
      set line_width 0
    }
    lset lines end [concat [lindex $lines end] [list $inst]]
    incr line_width $width
  }

  set base [spare_row_at $x $y]
  if {$base eq "NULL"} {
    error "spares: no row under the centre of island $name"
  }
  set row_height [[$base getSite] getHeight]
  set site [[$base getSite] getWidth]
  set row_y [[$base getBBox] yMin]
  set step $row_height
  set line_index 0
  foreach line $lines {
    set width 0
    foreach inst $line {
      incr width [[$inst getMaster] getWidth]
    }
    set line_y [expr {$row_y + $line_index * $step}]
    set row [spare_row_at $x $line_y]
    if {$row eq "NULL" && $line_index > 0 && $step > 0} {
      set step [expr {-$row_height}]
      set line_y [expr {$row_y + $line_index * $step}]
      set row [spare_row_at $x $line_y]
    }
    if {$row eq "NULL"} {
      error "spares: no row for line $line_index of island $name"
    }
    set box [$row getBBox]
    set start [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set start [expr {[$box xMin] + ($start - [$box xMin]) / $site * $site}]
    foreach inst $line {
      $inst setOrient [$row getOrient]
      $inst setLocation $start [$box yMin]
      $inst setPlacementStatus PLACED
      incr start [[$inst getMaster] getWidth]
    }
    incr line_index
  }
  return [llength $cells]
}

# clk_q root: the output of the test mux that reads the selector's OR and scan_clk, as the tree stage
# finds it. Spare flops hang on it as sinks of the tree to come, ungated.
set selector_or ""
foreach inst [$block getInsts] {
  if {[string match *u_clk_sel*u_or [$inst getName]]} {
    set selector_or $inst
    break
  }
}
if {$selector_or eq ""} {
  error "spares: the selector's OR gate is not in the design"
}
set scan_clock [[$block findBTerm scan_clk] getNet]
set spare_clock NULL
foreach iterm [[spare_output_net $selector_or] getITerms] {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getNet] eq $scan_clock} {
      set spare_clock [spare_output_net [$iterm getInst]]
    }
  }
}
if {$spare_clock eq "NULL"} {
  error "spares: no test mux reads the selector's OR and scan_clk"
}
puts "spares: flops clocked from [$spare_clock getName]"

# placed standard cells by grid tile
lassign $spare_grid columns rows
set tile_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
set tile_height [expr {double([$core yMax] - [$core yMin]) / $rows}]
set tiles [dict create]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_master} {
    continue
  }
  lassign [location $inst] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict lappend tiles [expr {$row * $columns + $column}] [list $x $y]
  incr placed
}

# Grid islands by largest remainder, then the tiles in order from the south-west corner.
set shares {}
set remainders {}
set given 0
dict for {tile points} $tiles {
  set quota [expr {double($spare_grid_islands) * [llength $points] / $placed}]
  dict set shares $tile [expr {int($quota)}]
  incr given [expr {int($quota)}]
  lappend remainders [list $tile [expr {$quota - int($quota)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 [lsort -integer -index 0 $remainders]] 0 \
    [expr {$spare_grid_islands - $given - 1}]] {
  dict incr shares [lindex $item 0]
}

set islands {}
set island 0
foreach tile [lsort -integer [dict keys $shares]] {
  set count [dict get $shares $tile]
  if {$count == 0} {
    continue
  }
  foreach group [spare_split [dict get $tiles $tile] $count] {
    lappend islands grid$island [spare_centre $group]
    incr island
  }
}

# focus islands over each block's placed registers and gates
foreach {label pattern count} $spare_focus {
  set points {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend points [location $inst]
    }
  }
  if {[llength $points] < $count} {
    error "spares: [llength $points] cells match $pattern, too few for $count islands"
  }
  set index 0
  foreach group [spare_split $points $count] {
    lappend islands $label$index [spare_centre $group]
    incr index
  }
}

set spare_count 0
foreach {name centre} $islands {
  incr spare_count [spare_island $name {*}$centre]
  puts [format "spares: island %s at (%.1f, %.1f) um" $name {*}[lmap value $centre {expr {double($value) / $dbu}}]]
}
puts "spares: [expr {[llength $islands] / 2}] islands, $spare_count spare cells, with one tie each"

# Supplies first, since a dont-touch instance takes no new connection.
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low]
