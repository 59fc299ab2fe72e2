# Clock arrival, place and path of every flop and SRAM clock pin, and the delay cells, for one mode and corner

set timing_corners slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set timing_corners $::env(CORNER)
}
source [file join [file dirname [file normalize [info script]]] .. flow kit.tcl]

set layout [env_or LAYOUT $build_dir/6_final.odb]
set out [env_or OUT $build_dir/clock_sinks.csv]
set delay_out [env_or DELAY_OUT [file rootname $out]_delay_cells.csv]
set mode [file rootname [file tail $sdc_file]]
set corner [lindex $timing_corners 0]

read_db $layout
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join [file dirname $layout] clock_sinks_${mode}_${corner}.spef]
write_spef $spef
read_spef $spef
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {inst pin} {
  regsub -all {([][])} "[$inst getName]/$pin" {\\\1} name
  return $name
}

# An untimed pin reads as INF or -INF, which is written as nan.
proc arrival {inst pin which} {
  set value [get_property [get_pins [pin_name $inst $pin]] $which]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return nan
  }
  return $value
}

proc plain {name} {
  return [regsub -all {\\} $name ""]
}

# The clock input of a cell of the tree: A of a buffer or inverter, CLK of a gate. The walk up stops
# at any other cell (the test muxes, the selector) or at a port.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# Delay cells by kind, from the names that the tree stage gives them
set delay_kinds {early_leaf_delay early_leaf_delay_* sram_clock_buffer sram_clock_buffer_* shift_delay *_shift_delay_*}

proc delay_kind {name} {
  foreach {kind pattern} $::delay_kinds {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return ""
}

set domains [expr {$mode eq "shift" ? {scan_clk} : {clk_q clk_mesh clk_reg clk_pa clk_pb}}]
set generated [dict create]
if {"clk_q" in $domains} {
  foreach pin [all_registers -edge_triggered -clock [get_clocks clk_q] -clock_pins] {
    dict set generated [get_full_name $pin] 1
  }
}

# Clock pins of the registers and macros of each domain. clk_q's pins also carry clk_pa and clk_pb,
# whose own domains keep the selector's flops alone.
set sinks {}
set listed [dict create]
foreach domain $domains {
  foreach pin [all_registers -edge_triggered -clock [get_clocks $domain] -clock_pins] {
    set name [get_full_name $pin]
    if {$domain ne "clk_q" && [dict exists $generated $name]} {
      continue
    }
    if {[dict exists $listed [plain $name]]} {
      error "clock sinks: $name is listed in both [dict get $listed [plain $name]] and $domain"
    }
    dict set listed [plain $name] $domain
    lappend sinks [list $domain $name]
  }
}

# A write clock of a register file has only setup and hold checks, which leave it out of
# all_registers, so each macro clock pin not yet listed takes its domain from the clocks that the
# timer brings to it. A pin that no domain reaches stops the listing.
set missing_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set name [plain [$inst getName]/$pin]
    if {$pin ni {clk wclk rclk} || [dict exists $listed $name]} {
      continue
    }
    set names {}
    if {[$iterm getNet] ne "NULL"} {
      set names [lmap clock [get_property [get_pins [pin_name $inst $pin]] clocks] {get_name $clock}]
    }
    set domain ""
    foreach candidate $domains {
      if {$candidate in $names} {
        set domain $candidate
        break
      }
    }
    if {$domain eq ""} {
      lappend missing_srams $name
      continue
    }
    dict set listed $name $domain
    lappend sinks [list $domain $name]
  }
}
if {[llength $missing_srams] > 0} {
  error "clock sinks: SRAM clock pins in no domain of mode $mode ([llength $missing_srams]):\
    [join [lsort $missing_srams] {, }]"
}

set rows {}
set missing 0
set through [dict create]
set root_sinks [dict create]
set root_domains [dict create]
set sram_count 0
foreach sink $sinks {
  lassign $sink domain name
  set inst_name [regsub {/[^/]+$} $name ""]
  set pin [regsub {^.*/} $name ""]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
  if {$kind eq "sram"} {
    incr sram_count
  }
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set late [arrival $inst $pin arrival_max_rise]
  set early [arrival $inst $pin arrival_min_rise]

  # walk up to the root of the tree
  set levels 0
  set gate "-"
  set delay_path {}
  set leaf_driver "-"
  set leaf_master "-"
  set root "-"
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root [$net getName]
      break
    }
    set cell [$driver getInst]
    if {$leaf_driver eq "-"} {
      set leaf_driver [$cell getName]
      set leaf_master [[$cell getMaster] getName]
    }
    set input [clock_input $cell]
    if {$input eq "NULL"} {
      set root [$cell getName]
      break
    }
    incr levels
    if {[string match ICG* [[$cell getMaster] getName]] && $gate eq "-"} {
      set gate [$cell getName]
    }
    if {[delay_kind [$cell getName]] ne ""} {
      lappend delay_path [$cell getName]
      dict lappend through [$cell getName] $domain
    }
    set net [$input getNet]
  }
  lappend rows [format "%s,%s,%s,%s,%s,%.2f,%.2f,%s,%s,%d,%s,%s,%s,%d,%s,%s" $mode $corner $domain $name $kind \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $late $early $levels $gate $leaf_driver $leaf_master \
    [llength $delay_path] $root [expr {[llength $delay_path] > 0 ? [join $delay_path " "] : "-"}]]
  dict incr root_sinks $root
  dict lappend root_domains $root $domain
}
if {$missing > 0} {
  error "clock sinks: $missing sinks not found in the layout"
}

# Delay cells straight from the database. The shift delay chains sit on the scan_clk inputs of the
# test muxes, above the roots that the walk up stops at, so a chain is credited with the sinks of
# the mux that it ends at. They carry a clock in shift mode alone and are listed there only.
proc loads_of {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return [lsort -unique $loads]
}

proc chain_end {inst} {
  set seen [dict create]
  while {![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    set next NULL
    foreach load [loads_of $inst] {
      if {[delay_kind [$load getName]] eq "shift_delay"} {
        set next $load
      } else {
        return [$load getName]
      }
    }
    if {$next eq "NULL"} {
      return "-"
    }
    set inst $next
  }
  return "-"
}

set delay_cells [dict create]
foreach inst [$block getInsts] {
  set kind [delay_kind [$inst getName]]
  if {$kind ne "" && ($kind ne "shift_delay" || $mode eq "shift")} {
    dict set delay_cells [$inst getName] $inst
  }
}
set delay_rows {}
set untimed {}
foreach name [lsort [dict keys $delay_cells]] {
  set inst [dict get $delay_cells $name]
  set kind [delay_kind $name]
  if {$kind eq "shift_delay"} {
    set end [chain_end $inst]
    set sink_count [expr {[dict exists $root_sinks $end] ? [dict get $root_sinks $end] : 0}]
    set cell_domains [expr {$sink_count > 0 ? [dict get $root_domains $end] : {}}]
  } else {
    set cell_domains [expr {[dict exists $through $name] ? [dict get $through $name] : {}}]
    set sink_count [llength $cell_domains]
  }
  set cell_domains [lsort -unique $cell_domains]
  set input_late [arrival $inst A arrival_max_rise]
  set output_late [arrival $inst Y arrival_max_rise]
  set added nan
  if {$input_late ne "nan" && $output_late ne "nan"} {
    set added [format %.6f [expr {$output_late - $input_late}]]
  }
  if {$sink_count > 0 && $added eq "nan"} {
    lappend untimed $name
  }
  set box [$inst getBBox]
  set loads [lmap load [loads_of $inst] {$load getName}]
  lappend delay_rows [format "%s,%s,%s,%s,%s,%s,%.2f,%.2f,%s,%s,%s,%d,%s" $mode $corner \
    [expr {[llength $cell_domains] > 0 ? [join $cell_domains " "] : "-"}] $kind $name [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    $input_late $output_late $added $sink_count [expr {[llength $loads] > 0 ? [join [lsort $loads] " "] : "-"}]]
}
if {[llength $untimed] > 0} {
  error "clock sinks: [llength $untimed] delay cells ahead of sinks have no clock arrival: [join $untimed {, }]"
}

set file [open $out w]
puts $file "mode,corner,domain,pin,kind,x,y,late,early,levels,gate,leaf_driver,leaf_master,delay_cells,root,delay_path"
puts $file [join $rows "\n"]
close $file
set file [open $delay_out w]
puts $file "mode,corner,domain,kind,cell,master,x,y,input_late,output_late,added,sinks,loads"
if {[llength $delay_rows] > 0} {
  puts $file [join $delay_rows "\n"]
}
close $file
puts "clock sinks: [llength $rows] sinks ($sram_count SRAM pins) of mode $mode at $corner written to $out"
puts "clock sinks: [llength $delay_rows] delay cells written to $delay_out"
