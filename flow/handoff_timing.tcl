# Timing of one mode at one corner, from extracted wires with propagated clocks

source [file join [file dirname [file normalize [info script]]] handoff_kit.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set report $::env(HANDOFF_REPORT)
set figures $::env(HANDOFF_FIGURES)

# design: the layout (OpenROAD) or the netlist alone (any timer)
read_kit_liberty $corner
if {[info exists ::env(HANDOFF_DEF)]} {
  read_kit_lef
  read_def $::env(HANDOFF_DEF)
  set design $::env(HANDOFF_DEF)
  # The project's constraints count port delays from the mean clock arrival once the trees
  # are built.
  set ::clock_tree_built 1
  set layout 1
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design qae
  set design $::env(HANDOFF_NETLIST)
  set layout 0
}
read_spef $spef

# The markers let the check find every message that the constraints raise.
puts "handoff: constraints begin"
if {[catch {read_sdc $sdc} message]} {
  puts "handoff: constraints failed: $message"
  exit 1
}
# A hand-off SDC propagates its clocks itself.
if {$layout} {
  set_propagated_clock [all_clocks]
}
puts "handoff: constraints end"

proc slack_ps {end} {
  format %.3f [get_property $end slack]
}

proc worst_end {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0
}

set out [open $figures w]
set text [open $report w]
set timer [expr {[info commands ord::get_db] ne "" ? "OpenROAD" : "OpenSTA"}]
puts $text "qae timing, mode $mode, corner $corner (ps), propagated clocks, $timer"
puts $text "libraries the kit's NLDM $corner views of LVT, RVT and SLVT; SRAM macros typical only"
puts $text "design $design"
puts $text "parasitics $spef"
puts $text "constraints $sdc"
puts $text ""

# worst slack of each clock group
set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous {gated clock}}]
puts $text "Worst slack of each path group"
puts $text [format "  %-14s %10s %10s" group setup hold]
set worst [dict create max {} min {}]
foreach group $groups {
  set row {}
  foreach check {max min} {
    set end [worst_end -path_group [list $group] -path_delay $check]
    if {$end eq ""} {
      lappend row "-"
      continue
    }
    set slack [slack_ps $end]
    lappend row [format %.1f $slack]
    puts $out [join [list group $group $check $slack] \t]
    if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
  if {$row ne {- -}} {
    puts $text [format "  %-14s %10s %10s" $group {*}$row]
  }
}
foreach check {max min} {
  if {[dict get $worst $check] eq ""} {
    error "handoff: no constrained $check path"
  }
  puts $out [join [list worst all $check [dict get $worst $check]] \t]
}
puts $text [format "  %-14s %10.1f %10.1f" all [dict get $worst max] [dict get $worst min]]
puts $text ""

# Port budgets: the worst input and output of each interface, with the port and its clock
set interfaces {
  command {cmd_*}
  completion {cpl_*}
  CHI {chi_*}
  register {reg_*}
  scan {scan_in* scan_out*}
  {select and resets} {clk_sel clk_sel_ack rst_*}
}
puts $text "Port budgets, worst port of each interface"
puts $text [format "  %-18s %-6s %-9s %10s  %-26s %10s  %s" interface side clock setup port hold port]
dict for {interface patterns} $interfaces {
  foreach side {input output} {
    set ports [get_ports -quiet -filter "direction == $side" $patterns]
    if {[llength $ports] == 0} {
      continue
    }
    set option [expr {$side eq "input" ? "-from" : "-to"}]
    set row [list $interface $side]
    set clock -
    foreach check {max min} {
      set end [worst_end $option $ports -path_delay $check]
      if {$end eq ""} {
        lappend row - "(none)"
        continue
      }
      set slack [slack_ps $end]
      set port [get_full_name [get_property $end [expr {$side eq "input" ? "startpoint" : "endpoint"}]]]
      set capture [get_property $end endpoint_clock]
      if {$capture ne "" && $capture ne "NULL"} {
        set clock [get_name $capture]
      }
      lappend row [format %.1f $slack] $port
      puts $out [join [list port "$interface $side" $check $slack] \t]
    }
    puts $text [format "  %-18s %-6s %-9s %10s  %-26s %10s  %s" $interface $side $clock {*}[lrange $row 2 end]]
  }
}
puts $text ""
close $out

# worst setup and hold path of each group
puts $text "Worst setup path of each group"
close $text
report_checks -path_delay max -group_path_count 1 -format full -digits 1 -fields {slew cap} >> $report
set text [open $report a]
puts $text ""
puts $text "Worst hold path of each group"
close $text
report_checks -path_delay min -group_path_count 1 -format full -digits 1 -fields {slew cap} >> $report

puts "handoff: mode $mode corner $corner setup [dict get $worst max] hold [dict get $worst min]"
