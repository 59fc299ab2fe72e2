# Skew and insertion of each clock domain of level qae, for one mode and one corner

set timing_corners slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set timing_corners $::env(CORNER)
}
source [file join [file dirname [file normalize [info script]]] .. flow kit.tcl]

set layout [env_or LAYOUT $build_dir/6_final.odb]
set mode [file rootname [file tail $sdc_file]]
set corner [lindex $timing_corners 0]
set max_skew [env_or MAX_SKEW 80]
set max_insertion [dict create clk_mesh [env_or MAX_MESH_INSERTION 350] clk_q [env_or MAX_Q_INSERTION 420]]
# The release's own targets, tighter than the specification's limits, where the caller gives them
set target_skew [env_or TARGET_SKEW ""]
set target_insertion [dict create clk_mesh [env_or TARGET_MESH_INSERTION ""] clk_q [env_or TARGET_Q_INSERTION ""]]

if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Parasitics from the routed metal where there is any, else from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer sees extracted wires only once they are read back as SPEF.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [file dirname $layout] clock_tree_${mode}_${corner}.spef]
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# The targets judge the trees themselves, so the derates of the timing modes are taken off.
unset_timing_derate

set domains [expr {$mode eq "shift" ? {scan_clk} : {clk_q clk_mesh clk_reg clk_pa clk_pb}}]
# clk_q is generated from clk_pa or clk_pb, whose own domains are the selector's flops alone.
set generated_pins [dict create]
if {"clk_q" in $domains} {
  foreach pin [all_registers -edge_triggered -clock [get_clocks clk_q] -clock_pins] {
    dict set generated_pins [get_full_name $pin] 1
  }
}

# The register files' write clocks have only setup and hold checks, so all_registers leaves them out.
# Every SRAM clock pin is therefore added by name, in the domain that the timer gives it.
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      regsub -all {([][])} "[$inst getName]/[[$iterm getMTerm] getName]" {\\\1} pin_name
      lappend sram_pins [get_pins $pin_name]
    }
  }
}
if {[llength $sram_pins] == 0} {
  puts "FAIL no SRAM clock pins found"
  exit 1
}

proc judge {verdict_limit value what} {
  upvar 1 failures failures
  if {$verdict_limit eq ""} {
    return
  }
  set verdict [expr {$value <= $verdict_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s %.1f ps (%s %s)" $verdict [lindex $what 0] $value [lindex $what 1] $verdict_limit]
}

set failures 0
puts "clock tree: mode $mode, corner $corner, parasitics $parasitics"
set placed_srams {}
foreach domain $domains {
  set pins {}
  set names [dict create]
  foreach pin [all_registers -edge_triggered -clock [get_clocks $domain] -clock_pins] {
    if {$domain eq "clk_q" || ![dict exists $generated_pins [get_full_name $pin]]} {
      lappend pins $pin
      dict set names [get_full_name $pin] 1
    }
  }
  foreach pin $sram_pins {
    if {[dict exists $names [get_full_name $pin]]} {
      lappend placed_srams [get_full_name $pin]
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set own [expr {"clk_q" in $clocks ? "clk_q" : [lindex [lmap name $domains {expr {$name in $clocks ? $name : [continue]}}] 0]}]
    if {$own eq $domain} {
      lappend pins $pin
      lappend placed_srams [get_full_name $pin]
    }
  }
  if {[llength $pins] == 0} {
    puts "FAIL $domain: no register clock pins found"
    incr failures
    continue
  }
  set latest -1e30
  set earliest 1e30
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      puts "FAIL $domain: [get_full_name $pin] has no clock arrival"
      incr failures
      continue
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s skew %.1f ps (limit %s) over %d pins, earliest %.1f at %s, latest %.1f at %s" \
    $verdict $domain $skew $max_skew [llength $pins] $earliest $earliest_pin $latest $latest_pin]
  if {[dict exists $max_insertion $domain]} {
    set limit [dict get $max_insertion $domain]
    set verdict [expr {$latest <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%s %s insertion %.1f ps (limit %s) from its source port" $verdict $domain $latest $limit]
    judge [dict get $target_insertion $domain] $latest [list "$domain insertion" target]
  }
  judge $target_skew $skew [list "$domain skew" target]
}

# In a functional mode every SRAM clock pin belongs to one of the domains, in shift to scan_clk.
set unplaced [lmap pin $sram_pins {expr {[get_full_name $pin] in $placed_srams ? [continue] : [get_full_name $pin]}}]
if {[llength $unplaced] > 0} {
  puts "FAIL SRAM clock pins in no domain: [lrange $unplaced 0 3]"
  incr failures
}

if {$failures > 0} {
  puts "clock tree: $failures failures"
  exit 1
}
puts "clock tree: all domains pass"
