# Clock arrival, place and path of every flop and SRAM clock pin, for one mode and one corner

set timing_corners slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set timing_corners $::env(CORNER)
}
source [file join [file dirname [file normalize [info script]]] .. flow kit.tcl]

set layout [env_or LAYOUT $build_dir/6_final.odb]
set out [env_or OUT $build_dir/clock_sinks.csv]
set mode [file rootname [file tail $sdc_file]]
set corner [lindex $timing_corners 0]

read_db $layout
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set spef [file join [file dirname $layout] clock_tree_${mode}_${corner}.spef]
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  regsub -all {([][])} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {\\\1} name
  return $name
}

proc arrival {iterm which} {
  set value [get_property [get_pins [pin_name $iterm]] $which]
  return [expr {[string is double -strict $value] ? $value : "nan"}]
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

set domains [expr {$mode eq "shift" ? {scan_clk} : {clk_q clk_mesh clk_reg clk_pa clk_pb}}]
set generated [dict create]
if {"clk_q" in $domains} {
  foreach pin [all_registers -edge_triggered -clock [get_clocks clk_q] -clock_pins] {
    dict set generated [get_full_name $pin] 1
  }
}

# SRAM clock pins by the macro's clock pin names, their domain from the timer
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_pins $iterm
    }
  }
}

set file [open $out w]
puts $file "mode,corner,domain,pin,kind,x,y,late,early,levels,gate,leaf_driver,leaf_master,delay_cells,root"
set sinks {}
foreach domain $domains {
  foreach pin [all_registers -edge_triggered -clock [get_clocks $domain] -clock_pins] {
    set name [get_full_name $pin]
    if {$domain ne "clk_q" && [dict exists $generated $name]} {
      continue
    }
    lappend sinks [list $domain $name flop]
  }
}
foreach iterm $sram_pins {
  set clocks [get_property [get_pins [pin_name $iterm]] clocks]
  set names [lmap clock $clocks {get_name $clock}]
  set domain ""
  foreach candidate $domains {
    if {$candidate in $names} {
      set domain $candidate
      break
    }
  }
  if {$domain eq ""} {
    continue
  }
  lappend sinks [list $domain [regsub -all {\\} [pin_name $iterm] ""] sram]
}

set missing 0
foreach sink $sinks {
  lassign $sink domain name kind
  set inst_name [regsub {/[^/]+$} $name ""]
  set pin [regsub {^.*/} $name ""]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set late [arrival $iterm arrival_max_rise]
  set early [arrival $iterm arrival_min_rise]

  # walk up to the root of the tree
  set levels 0
  set gate "-"
  set delay_cells 0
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
    if {[regexp {early_leaf_delay|sram_clock_buffer|shift_delay|clock_delay} [$cell getName]]} {
      incr delay_cells
    }
    set net [$input getNet]
  }
  puts $file [format "%s,%s,%s,%s,%s,%.2f,%.2f,%s,%s,%d,%s,%s,%s,%d,%s" $mode $corner $domain $name $kind \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $late $early $levels $gate $leaf_driver $leaf_master \
    $delay_cells $root]
}
close $file
if {$missing > 0} {
  error "clock sinks: $missing sinks not found in the layout"
}
puts "clock sinks: [llength $sinks] sinks of mode $mode at $corner written to $out"
