# ============================================================================
# clock_report.tcl : clock tree latency, skew and slew of one corner
# ============================================================================

# Inputs come from the environment, so that openroad and the flow's layout
# tool both run it:
#   CLOCK_DB          layout after the clock tree (.def, or .odb in the flow's tool)
#   CLOCK_CORNER      SS, FF or TT; CLOCK_LIBS replaces the kit's list
#   CLOCK_SDC         constraints/func.sdc or constraints/scan_shift.sdc
#   CLOCK_SPEF        parasitics; placement estimate when unset
#   CLOCK_SLEW_LIMIT  clock slew limit in ps, else the SDC's -clock_path one;
#                     with neither, slews are reported and not judged
#   CLOCK_NAMES       clocks to report (clk_core clk_noc)
#   CLOCK_LEFS        LEF files in reading order, else the kit's
#   CLOCK_CASE        Tcl file that changes the layout first, for tests
#   CLOCK_PIN_REPORT  file that gets the slew of every clock network pin
#   CLOCK_PIN_SLEW_LIMIT  slew limit in ps at register and macro clock pins
#                     alone (clock_report.sh sets ASAP7 sign-off's 60 ps at TT)

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures {}
proc fail {text} {
  global failures
  puts "FAIL $text"
  lappend failures $text
}

proc finish {} {
  global failures
  if {[llength $failures] > 0} {
    puts "clock report: [llength $failures] failures"
    exit 1
  }
  puts "clock report: pass"
  exit 0
}

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

set corner [setting CLOCK_CORNER SS]
set db_file [setting CLOCK_DB]
set sdc_file [setting CLOCK_SDC]
set mode [file rootname [file tail $sdc_file]]
if {$db_file eq "" || ![file exists $db_file]} {
  puts "FAIL no layout: CLOCK_DB is '$db_file'"
  exit 1
}
if {$sdc_file eq "" || ![file exists $sdc_file]} {
  puts "FAIL no constraints: CLOCK_SDC is '$sdc_file'"
  exit 1
}

set lefs [setting CLOCK_LEFS]
if {$lefs eq ""} {
  lappend lefs $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    lappend lefs $lef_dir/$macro.lef
  }
}

# The memory macros have one Liberty view, used at every corner.
set libs [setting CLOCK_LIBS]
if {$libs eq ""} {
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
  }
}

foreach lib $libs {
  read_liberty $lib
}
if {[file extension $db_file] eq ".odb"} {
  read_db $db_file
} else {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $db_file
}

# A test case may change the layout before it is timed.
set case_file [setting CLOCK_CASE]
if {$case_file ne ""} {
  source $case_file
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read through thin wrappers that note which clock each port is
# timed against, which ports are held constant and which clock slew limits
# are set, because neither tool can list these afterwards.
set port_clock    {}
set constant      {}
set clock_limits  {}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[string match {_*_p_*} $object]} {
      lappend names [get_full_name $object]
    } else {
      lappend names $object
    }
  }
  return $names
}

proc note_port_delay {arguments} {
  global port_clock
  set at [lsearch -exact $arguments -clock]
  if {$at < 0} return
  set clock [object_names [lindex $arguments $at+1]]
  foreach port [object_names [lindex $arguments end]] {
    dict set port_clock $port $clock
  }
}

rename set_input_delay    ::clock_report_set_input_delay
rename set_output_delay   ::clock_report_set_output_delay
rename set_case_analysis  ::clock_report_set_case_analysis
rename set_max_transition ::clock_report_set_max_transition

proc set_input_delay {args} {
  note_port_delay $args
  uplevel 1 [list ::clock_report_set_input_delay {*}$args]
}

proc set_output_delay {args} {
  note_port_delay $args
  uplevel 1 [list ::clock_report_set_output_delay {*}$args]
}

proc set_case_analysis {value objects} {
  global constant
  foreach name [object_names $objects] {
    dict set constant $name $value
  }
  uplevel 1 [list ::clock_report_set_case_analysis $value $objects]
}

proc set_max_transition {args} {
  global clock_limits
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach clock [object_names [lindex $args end]] {
      if {![dict exists $clock_limits $clock] || $value < [dict get $clock_limits $clock]} {
        dict set clock_limits $clock $value
      }
    }
  }
  uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set spef_file [setting CLOCK_SPEF]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    fail "no parasitics: $spef_file"
    finish
  }
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Times below are in ps.
set ps [expr {1e-12 / [sta::unit_scale time]}]

# ----------------------------------------------------------------------------
# Registers and their clock arrival
# ----------------------------------------------------------------------------

# Latency of a register is midway between the early and late arrival of
# the clock edge that triggers it, counted from that edge at the source.
proc register_latency {pin clock edge_time} {
  with_output_to_variable text [list report_arrival $pin]
  set head "([get_full_name $clock] ^)"
  foreach line [split $text \n] {
    if {![string match "$head*" [string trim $line]]} continue
    if {[regexp {r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0 - $edge_time}]
    }
    if {[regexp {f\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0 - $edge_time}]
    }
  }
  return ""
}

# The timer calls the memory macros memories, not macros.
proc is_macro_cell {cell} {
  expr {[get_property $cell is_macro] || [get_property $cell is_memory]}
}

proc is_register {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# openroad finds no net of a port pin, so ports go through the database.
proc driven_net {pin} {
  if {![get_property $pin is_port]} {
    return [get_nets -quiet -of_objects $pin]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  get_nets -quiet [[$bterm getNet] getName]
}

# Pins from the clock source through buffers, inverters and clock gates to
# the clock pins of registers and macros, with their kind.
proc clock_network {clock} {
  set found {}
  set queue {}
  foreach source [get_property $clock sources] {
    dict set found [get_full_name $source] [list $source source]
    lappend queue $source
  }
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [driven_net $driver]
    if {[llength $net] == 0} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $found $name]} continue
      set cell [get_cells -of_objects $load]
      if {[is_macro_cell $cell]} {
        dict set found $name [list $load macro]
        continue
      }
      if {[get_property $load is_register_clock]} {
        dict set found $name [list $load register]
        continue
      }
      if {[is_register $cell]} continue
      dict set found $name [list $load "cell input"]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {![dict exists $found $output_name]} {
          dict set found $output_name [list $output "cell output"]
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Per clock
# ----------------------------------------------------------------------------

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

set clock_names [setting CLOCK_NAMES "clk_core clk_noc"]
set slew_argument [setting CLOCK_SLEW_LIMIT]
set rows {}
set slew_faults {}
set spread_faults {}

puts "clock report: corner $corner, mode $mode, parasitics $parasitics"

foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    fail "$clock_name: no such clock in $sdc_file"
    continue
  }
  set period [expr {[get_property $clock period] * $ps}]
  set rise_time [expr {[lindex [$clock waveform] 0] / [sta::unit_scale time]}]
  if {[llength [get_property $clock sources]] == 0} {
    fail "$clock_name: no source"
    continue
  }

  # Registers of the clock, with macros apart
  set latency {}
  set macros 0
  set missing {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_macro_cell $cell]} {
      incr macros
      continue
    }
    set value [register_latency $pin $clock $rise_time]
    if {$value eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    dict set latency [get_full_name $cell] [expr {$value * $ps}]
  }
  if {[llength $missing] > 0} {
    fail "$clock_name: no arrival at [llength $missing] register clock pins, such as [lrange $missing 0 2]"
  }
  if {[dict size $latency] == 0} {
    fail "$clock_name: no register"
    continue
  }
  set values [dict values $latency]
  set lat_min  [tcl::mathfunc::min {*}$values]
  set lat_max  [tcl::mathfunc::max {*}$values]
  set lat_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew     [expr {$lat_max - $lat_min}]

  # Port registers: a timing path to or from a port timed on this clock,
  # other than ports held constant in this mode.
  set inputs {}
  set outputs {}
  set sources [object_names [get_property $clock sources]]
  dict for {port name} $port_clock {
    if {$name ne $clock_name || $port in $sources || [dict exists $constant $port]} continue
    set object [get_ports -quiet $port]
    if {[llength $object] == 0} continue
    if {[get_property $object direction] eq "input"} {
      lappend inputs $object
    } else {
      lappend outputs $object
    }
  }
  set port_cells {}
  if {[llength $inputs] > 0} {
    foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  if {[llength $outputs] > 0} {
    foreach cell [get_fanin -to $outputs -startpoints_only -flat -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  set spread ""
  set worst_port ""
  set port_registers 0
  dict for {cell value} $latency {
    if {![dict exists $port_cells $cell]} continue
    incr port_registers
    set offset [expr {abs($value - $lat_mean)}]
    if {$spread eq "" || $offset > $spread} {
      set spread $offset
      set worst_port $cell
    }
  }

  # ASAP7 sign-off: port registers within 5% of the period or 30 ps of the
  # mean, taken here as the smaller of the two.
  set spread_limit [expr {min(0.05 * $period, 30.0)}]
  if {$port_registers == 0} {
    fail "$clock_name: no port register ([llength $inputs] inputs, [llength $outputs] outputs timed on it)"
  } elseif {$spread > $spread_limit} {
    fail [format "%s: port register %s is %.1f ps from the mean, limit %.1f ps" \
      $clock_name $worst_port $spread $spread_limit]
  }

  # Slew on the clock network
  set slew_limit $slew_argument
  if {[dict exists $clock_limits $clock_name]} {
    set sdc_limit [expr {[dict get $clock_limits $clock_name] * $ps}]
    if {$slew_limit eq "" || $sdc_limit < $slew_limit} {
      set slew_limit $sdc_limit
    }
  }
  set network [clock_network $clock]

  # Macro clock pins, which the timer does not list among the registers:
  # their arrival against the registers' mean
  set macro_latency {}
  dict for {name entry} $network {
    lassign $entry pin kind
    if {$kind ne "macro"} continue
    set value [register_latency $pin $clock $rise_time]
    if {$value eq ""} {
      fail "$clock_name: no arrival at macro clock pin $name"
      continue
    }
    dict set macro_latency $name [expr {$value * $ps}]
  }
  if {[dict size $macro_latency] > 0} {
    set macros [dict size $macro_latency]
    set macro_values [dict values $macro_latency]
    puts [format "%s: %d macro clock pins, latency %.1f to %.1f ps (registers' mean %.1f ps)" \
      $clock_name $macros [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values] $lat_mean]
  }

  set pin_report [setting CLOCK_PIN_REPORT]
  if {$pin_report ne ""} {
    set pin_file [open $pin_report a]
  }
  set slew_max ""
  set slew_worst ""
  set by_kind {}
  set over 0
  set pin_over 0
  set pin_worst ""
  set pin_worst_slew ""
  set pin_limit [setting CLOCK_PIN_SLEW_LIMIT]
  set unmeasured {}
  dict for {name entry} $network {
    lassign $entry pin kind
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "NaN"} {
      lappend unmeasured $name
      continue
    }
    set slew [expr {$slew * $ps}]
    if {$pin_report ne ""} {
      puts $pin_file [format "%-10s %-12s %8.1f %s" $clock_name [string map {" " _} $kind] $slew $name]
    }
    if {$slew_max eq "" || $slew > $slew_max} {
      set slew_max $slew
      set slew_worst $name
    }
    if {![dict exists $by_kind $kind] || $slew > [dict get $by_kind $kind]} {
      dict set by_kind $kind $slew
    }
    if {$pin_limit ne "" && $kind in {register macro} && $slew > $pin_limit} {
      incr pin_over
      if {$pin_worst_slew eq "" || $slew > $pin_worst_slew} {
        set pin_worst $name
        set pin_worst_slew $slew
      }
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
      if {$over <= 10} {
        lappend slew_faults [format "%s %s (%s) %.1f ps" $clock_name $name $kind $slew]
      }
    }
  }
  if {$pin_report ne ""} {
    close $pin_file
  }
  if {[llength $unmeasured] > 0} {
    fail "$clock_name: no slew at [llength $unmeasured] clock network pins, such as [lrange $unmeasured 0 2]"
  }
  if {$pin_over > 0} {
    fail [format "%s: %d register or macro clock pins over the clock-pin slew limit of %.1f ps, worst %s at %.1f ps" \
      $clock_name $pin_over $pin_limit $pin_worst $pin_worst_slew]
  }
  # The slews are judged only against a limit that the SDC or the caller
  # sets; without one they are reported, and the report says so.
  if {$slew_limit eq ""} {
    puts "note: $clock_name: no clock slew limit (set_max_transition -clock_path in the SDC, or CLOCK_SLEW_LIMIT): slews reported, not judged"
  } elseif {$over > 0} {
    fail [format "%s: %d clock network pins over the slew limit of %.1f ps, worst %s at %.1f ps" \
      $clock_name $over $slew_limit $slew_worst $slew_max]
  }

  lappend rows [list $clock_name $period [dict size $latency] $macros $lat_min $lat_mean $lat_max $skew \
    $port_registers $spread $spread_limit [dict size $network] $slew_max $slew_limit $by_kind]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set format "%-10s %9s %7s %6s %8s %8s %8s %7s %6s %7s %7s %6s %8s %7s"
puts ""
puts [format $format clock period regs macros lat_min lat_mean lat_max skew port port_off limit pins slew_max limit]
foreach row $rows {
  lassign $row name period regs macros lat_min lat_mean lat_max skew ports spread spread_limit pins slew_max slew_limit
  puts [format $format $name [figure $period] $regs $macros [figure $lat_min] [figure $lat_mean] \
    [figure $lat_max] [figure $skew] $ports [figure $spread] [figure $spread_limit] $pins \
    [figure $slew_max] [figure $slew_limit]]
}
puts ""
puts "Times in ps. port: registers on port paths; port_off: their largest distance from the mean latency."
puts ""
puts [format "%-10s %-12s %8s" clock kind slew_max]
foreach row $rows {
  foreach {kind slew} [lindex $row end] {
    puts [format "%-10s %-12s %8s" [lindex $row 0] $kind [figure $slew]]
  }
}
foreach fault $slew_faults {
  puts "slew over the limit: $fault"
}
puts ""
finish
