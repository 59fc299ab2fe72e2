# Test muxes as AND-OR cells
#
# Synthesis maps each test mux to an OA222 with a consensus term, (tn | s) & (t | c) & (s | c), which
# reads the functional clock c on two pins and scan_clk s on two. Timing takes the faster pin for
# early arrivals and the slower for late ones, so every sink below carries the two arcs' gap as skew
# (10 ps at the clk_q mux and 25 ps at its flops on R14m). The select is constant in every mode, so
# the consensus term guards against nothing, and an AO22, (c & tn) | (s & t), reads each clock once.
# Placement's repair would size it down to an x1 at the root of the tree, so it is kept in LVT at x2,
# as the rest of the clock path, until the tree stage.

set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
set mux_block [ord::get_db_block]
set mux_scan_net [[$mux_block findBTerm scan_clk] getNet]
set mux_test_net [[$mux_block findBTerm test_mode] getNet]

proc mux_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# an inverter that reads test_mode and drives the net
proc inverts_test_mode {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [expr {[string match INV* [[$inst getMaster] getName]]
                    && [mux_pin_net $inst A] eq $::mux_test_net}]
    }
  }
  return 0
}

set muxes {}
foreach iterm [$mux_scan_net getITerms] {
  set inst [$iterm getInst]
  if {[string match OA222* [[$inst getMaster] getName]] && [lsearch -exact $muxes $inst] < 0} {
    lappend muxes $inst
  }
}

set remapped 0
foreach old $muxes {
  set nets {}
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [mux_pin_net $old $pin]
  }
  set clock [dict get $nets B2]
  if {[dict get $nets A2] ne $mux_scan_net || [dict get $nets C1] ne $mux_scan_net
      || [dict get $nets C2] ne $clock || [dict get $nets B1] ne $mux_test_net
      || ![inverts_test_mode [dict get $nets A1]]} {
    error "clock muxes: [$old getName] reads scan_clk but is not a test mux of the expected form"
  }
  set name [$old getName]
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $mux_block $mux_master $name]
  [$new findITerm A1] connect $clock
  [$new findITerm A2] connect [dict get $nets A1]
  [$new findITerm B1] connect $mux_scan_net
  [$new findITerm B2] connect $mux_test_net
  [$new findITerm Y] connect [dict get $nets Y]
  $new setDoNotTouch 1
  incr remapped
}
if {$remapped != 5} {
  error "clock muxes: $remapped test muxes found, five expected"
}
puts "clock muxes: $remapped test muxes remapped to [$mux_master getName]"
