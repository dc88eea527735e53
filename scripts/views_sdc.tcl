foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_CORNER VIEWS_MODE VIEWS_MODE_SDC VIEWS_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_sdc: $name is not set"
  }
}
foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_MODE_SDC)] {
  if {![file exists $file]} {
    error "views_sdc: no file $file"
  }
}

# ONE CORNER
# The insertion delay in the port delays is the corner's own, so each corner
# gets a file and a session of its own.
set corner $::env(VIEWS_CORNER)
set library_key [dict get {SS WC TT TC FF BC} $corner]_NLDM_LIB_FILES
foreach lib [concat $::env($library_key) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The project's constraints count port delays from a register near the
# mean clock arrival of the whole clock (-reference_pin). They are read as
# they stand and written out by the timer, and the port delays are then
# rewritten below.
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
set written $::env(VIEWS_SDC).written
write_sdc -no_timestamp $written

# INTERFACES
# Ports by bus name. The insertion delay is measured for each interface and
# clock, so the scan ports split by the clock of their chain.
set interfaces {
  transmit    {tx_a_data tx_b_data tx_valid}
  feedback    {fb_a_data fb_b_data}
  dac         {dac_a_data dac_b_data}
  apb_in      {psel penable pwrite paddr pwdata}
  apb_out     {prdata pready pslverr}
  scan_enable {scan_en}
  scan_in     {scan_in}
  scan_out    {scan_out}
}

proc interface_of {port} {
  regsub {\[\d+\]$} $port {} bus
  foreach {interface buses} $::interfaces {
    if {$bus in $buses} {
      return $interface
    }
  }
  error "views_sdc: port $port has a delay but belongs to no interface"
}

# PORT DELAYS AS WRITTEN
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) -reference_pin \[get_pins \{[^\}]*\}\] \[get_ports \{([^\}]*)\}\]$}
set channel [open $written r]
set lines [split [read $channel] \n]
close $channel
file delete $written

set kept {}
set delays {}
set first_delay -1
foreach line $lines {
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $delay_pattern $line -> command value clock options port]} {
      error "views_sdc: cannot read the port delay '$line'"
    }
    if {$first_delay < 0} {
      set first_delay [llength $kept]
    }
    lappend delays [list $command $value $clock $options $port [interface_of $port]]
  } else {
    lappend kept $line
  }
}
if {$first_delay < 0} {
  error "views_sdc: $::env(VIEWS_MODE_SDC) sets no port delay against a clock pin"
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output, macros left
# out, as sign-off's port budgets leave them out.
proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc port_registers {command ports} {
  set clock_pins {}
  if {$command eq "set_input_delay"} {
    foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set clock_path [$end target_clk_path]
      if {$clock_path ne "NULL" && $clock_path ne ""} {
        lappend clock_pins [$clock_path pin]
      }
    }
  } else {
    foreach end [find_timing_paths -to $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      if {![$start is_top_level_port]} {
        lappend clock_pins $start
      }
    }
  }
  set registers {}
  foreach pin $clock_pins {
    if {![is_macro $pin]} {
      dict set registers [get_full_name $pin] $pin
    }
  }
  return [dict values $registers]
}

# Mean of the early and late arrival of the rising clock edge at each pin,
# averaged over the pins, in ps
proc mean_insertion {pins clock} {
  set edge [[sta::find_clock $clock] time rise]
  set sum 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} {
      error "views_sdc: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ([$late arrival] + [$early arrival]) / 2 - $edge}]
  }
  return [expr {[sta::time_sta_ui [expr {$sum / [llength $pins]}]]}]
}

# Every register of a clock, for an interface whose ports reach no timed
# register (a port held by case analysis in this mode)
proc clock_registers {clock} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[is_macro $pin]} {
      continue
    }
    foreach clock_on_pin [get_property $pin clocks] {
      if {[get_name $clock_on_pin] eq $clock} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# A port delay on a divided clock starts from that clock's own arrival at
# the divider's mux, which the timer adds by itself as the generated clock's
# source latency. That arrival (mean of early and late) is taken out of the
# interface's insertion delay, or it would be counted twice.
report_tns
set source_latency {}
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  if {[get_property $clock_object is_generated]} {
    dict set source_latency $clock [mean_insertion [get_property $clock_object sources] $clock]
  } else {
    dict set source_latency $clock 0.0
  }
}
set insertion {}
set groups {}
foreach delay $delays {
  lassign $delay command value clock options port interface
  dict lappend groups [list $interface $clock $command] $port
}
set summary {}
foreach {table_interface buses} $interfaces {
  dict for {key ports} $groups {
    lassign $key interface clock command
    if {$interface ne $table_interface} {
      continue
    }
    set ports [lsort -unique -dictionary $ports]
    set registers [port_registers $command [get_ports $ports]]
    set source "port registers"
    if {[llength $registers] == 0} {
      set registers [clock_registers $clock]
      set source "every register of the clock, no port path is timed"
    }
    if {[llength $registers] == 0} {
      error "views_sdc: no register of $clock for $interface"
    }
    set mean [mean_insertion $registers $clock]
    set clock_source [dict get $source_latency $clock]
    dict set insertion $interface,$clock [expr {$mean - $clock_source}]
    lappend summary [format "#   %-12s %-8s %-4s %6d %10d %10.1f %10.1f  %s" $interface $clock \
      [expr {$command eq "set_input_delay" ? "in" : "out"}] [llength $ports] [llength $registers] $mean $clock_source $source]
  }
}

# PORT DELAYS FROM THE CLOCK PORT
# An input's delay grows by the insertion delay and an output's shrinks by
# it, so that each check stays where the reference register put it.
set rewritten {}
foreach delay $delays {
  lassign $delay command value clock options port interface
  set shift [dict get $insertion $interface,$clock]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set new_value [format %.1f [expr {$value + $sign * $shift}]]
  dict lappend rewritten [list $interface $command $clock $options $new_value] $port
}
# A whole bus is written as bus[*].
set bus_widths {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(.*)\[\d+\]$} [$bterm getName] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc port_words {ports} {
  set bits {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
      dict lappend bits $bus $port
    } else {
      dict set bits $port {}
    }
  }
  set words {}
  dict for {bus names} $bits {
    if {![llength $names]} {
      lappend words $bus
    } elseif {[llength $names] == [dict get $::bus_widths $bus]} {
      lappend words "$bus\[*\]"
    } else {
      lappend words {*}[lsort -dictionary $names]
    }
  }
  return [join $words " "]
}

set delay_lines {}
foreach {interface buses} $interfaces {
  set first 1
  dict for {key ports} $rewritten {
    lassign $key port_interface command clock options new_value
    if {$port_interface ne $interface} {
      continue
    }
    if {$first} {
      lappend delay_lines "# $interface"
      set first 0
    }
    lappend delay_lines "$command $new_value -clock \[get_clocks {$clock}\] $options \[get_ports {[port_words $ports]}\]"
  }
}

# INPUT SLEWS
# The slew that the specified drive gives at each input, which the model
# session takes without the drive's delay
if {[info exists ::env(VIEWS_INPUT_SLEWS)] && $::env(VIEWS_INPUT_SLEWS) ne ""} {
  set channel [open $::env(VIEWS_INPUT_SLEWS) w]
  foreach port [all_inputs] {
    set slews [lmap key {max_rise max_fall min_rise min_fall} {get_property $port slew_$key}]
    puts $channel [join [list [get_full_name $port] {*}$slews] \t]
  }
  close $channel
}

# OUTPUT
set header [list \
  "# Stand-alone $::env(VIEWS_MODE) mode constraints of the dpd block, generated by" \
  "# scripts/views_sdc.tcl from [file tail $::env(VIEWS_MODE_SDC)] on [file tail $::env(VIEWS_ODB)]." \
  "# Times in ps, capacitances in fF. Port delays count from the clock port" \
  "# and include the insertion delay below, the mean arrival of the rising" \
  "# clock edge at the interface's registers (mean of early and late) at" \
  "# $corner with the parasitics of [file tail $::env(VIEWS_SPEF)], less the" \
  "# source latency that the timer adds for a divided clock:" \
  "#" \
  [format "#   %-12s %-8s %-4s %6s %10s %10s %10s  %s" interface clock dir ports registers "delay (ps)" "source" "measured at"] \
  {*}$summary \
  ""]
set body [concat [lrange $kept 0 [expr {$first_delay - 1}]] $delay_lines [lrange $kept $first_delay end]]
set text [join [concat $header $body] \n]
foreach word {/opt/signoff at_mean_arrival -reference_pin} {
  if {[string first $word $text] >= 0} {
    error "views_sdc: the written constraints still contain '$word'"
  }
}
if {[regexp -line {^\s*source\s} $text]} {
  error "views_sdc: the written constraints source another file"
}
set channel [open $::env(VIEWS_SDC) w]
puts $channel $text
close $channel
puts "views_sdc: $::env(VIEWS_SDC), [llength $delays] port delays in [llength $delay_lines] lines"
