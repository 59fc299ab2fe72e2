# Pins of level qae: the mesh stop's order on the north edge, control and test ports on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]

set north_order {
  cmd_valid cmd_ready cmd_data cpl_valid cpl_ready cpl_data
  chi_txreq_flitv chi_txreq_flit chi_txreq_lcrdv
  chi_rxrsp_flitv chi_rxrsp_flit chi_rxrsp_lcrdv
  chi_txrsp_flitv chi_txrsp_flit chi_txrsp_lcrdv
  chi_rxsnp_flitv chi_rxsnp_flit chi_rxsnp_lcrdv
  chi_rxdat_flitv chi_rxdat_flit chi_rxdat_lcrdv
  chi_txdat_flitv chi_txdat_flit chi_txdat_lcrdv
}
set west_order {
  clk_pa clk_pb clk_sel clk_sel_ack rst_por_n clk_mesh rst_mesh_n clk_reg rst_reg_n rst_q_n
  reg_req reg_wr reg_addr reg_wdata reg_ack reg_rdata
  scan_clk test_mode scan_en scan_in scan_out
}

# Bits of each port, bit 0 first
set bits_of [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit 0
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> port bit]} {
    set port $name
  }
  dict lappend bits_of $port [list $bit $name]
}

proc pin_list {ports} {
  set pins {}
  foreach port $ports {
    if {![dict exists $::bits_of $port]} {
      error "pins: port $port is not in the netlist"
    }
    foreach item [lsort -integer -index 0 [dict get $::bits_of $port]] {
      lappend pins [lindex $item 1]
    }
    dict unset ::bits_of $port
  }
  return $pins
}

set north_pins [pin_list $north_order]
set west_pins [pin_list $west_order]
if {[dict size $bits_of] > 0} {
  error "pins: no edge given for [dict keys $bits_of]"
}

# Track origin and pitch of a layer in the given axis, in microns
proc track_of {layer axis} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set coordinates [if {$axis eq "x"} {$grid getGridX} else {$grid getGridY}]
  lassign $coordinates first second
  return [list [expr {$first / double($::dbu)}] [expr {($second - $first) / double($::dbu)}]]
}

proc snap {value track} {
  lassign $track origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

set tracks [dict create]
foreach layer $north_layers {
  dict set tracks $layer [track_of $layer x]
}
foreach layer $west_layers {
  dict set tracks $layer [track_of $layer y]
}

# Spread pins evenly over a span of the north edge, alternating between two layers.
proc spread_north {pins x0 x1} {
  set pitch [expr {($x1 - $x0) / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    set layer [lindex $::north_layers [expr {$index % 2}]]
    set x [snap [expr {$x0 + ($index + 0.5) * $pitch}] [dict get $::tracks $layer]]
    place_pin -pin_name $pin -layer $layer -location [list $x $::die_y1] -force_to_die_boundary
    incr index
  }
}

# The DAT channels take the span over the FIFO column, the rest of the north ports the span west of it.
set dat_first [lsearch $north_pins chi_rxdat_flitv]
spread_north [lrange $north_pins 0 [expr {$dat_first - 1}]] $core_x0 $column_x
spread_north [lrange $north_pins $dat_first end] $column_x $core_x1

# West pins run down from the middle of the edge, clocks first, so the clock roots sit mid-edge.
set y [expr {$die_y1 / 2.0}]
set index 0
foreach pin $west_pins {
  set layer [lindex $west_layers [expr {$index % 2}]]
  place_pin -pin_name $pin -layer $layer -location [list 0 [snap $y [dict get $tracks $layer]]] -force_to_die_boundary
  set y [expr {$y - $west_pin_pitch}]
  incr index
}
