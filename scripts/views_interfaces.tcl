# The interfaces of a stand-alone SDC view: the port delays that
# views_sdc.tcl writes under a comment line with the interface's name. An
# interface whose ports count from several clocks is split by clock
# (scan_in/clk_half). Returns {name {direction in|out ports {patterns}
# clocks {names}}}.
proc read_interfaces {sdc} {
  set channel [open $sdc r]
  set lines [split [read $channel] \n]
  close $channel
  set groups {}
  set current ""
  foreach line $lines {
    if {[regexp {^# (\w+)$} $line -> name]} {
      set current $name
      continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{([^\}]*)\}\]$} $line -> command clock words]} {
      continue
    }
    if {$current eq ""} {
      error "read_interfaces: a port delay in $sdc stands under no interface name"
    }
    dict set groups $current $clock direction [expr {$command eq "set_input_delay" ? "in" : "out"}]
    set old [expr {[dict exists $groups $current $clock ports] ? [dict get $groups $current $clock ports] : {}}]
    dict set groups $current $clock ports [lsort -unique [concat $old $words]]
  }
  if {![dict size $groups]} {
    error "read_interfaces: $sdc names no interface"
  }
  set interfaces {}
  dict for {interface clocks} $groups {
    dict for {clock fields} $clocks {
      set name [expr {[dict size $clocks] > 1 ? "$interface/$clock" : $interface}]
      dict set interfaces $name [dict merge $fields [list clocks [list $clock]]]
    }
  }
  return $interfaces
}

# Worst slack of the paths from an interface's inputs or to its outputs, in
# ps, or an empty string where no path is timed
proc interface_slack {direction patterns side} {
  set ports [get_ports $patterns]
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "" : [format %.1f $worst]}]
}
