# Worst setup and hold slack at the data ports, one corner and mode of a routed database

if {![info exists ::env(CHECK_SPEF)] || ![file isfile $::env(CHECK_SPEF)]} {
  error "no parasitics: CHECK_SPEF must name the corner's extracted SPEF"
}

# Mode constraints, read strictly
# A query that matches nothing only warns in OpenSTA, so any warning raised while the mode's SDC
# is read fails the session.
rename ::read_sdc ::read_sdc_plain
proc ::read_sdc {args} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set status [catch {::read_sdc_plain {*}$args} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$status} {
    error "[lindex $args end]: $result"
  }
  if {[llength $::sdc_warnings]} {
    error "[lindex $args end]: [llength $::sdc_warnings] warnings: [join $::sdc_warnings {; }]"
  }
}

source tests/timing_session.tcl

# Checks as sign-off times them
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The timer keeps each net's reduced load model from the SDC's clock arrival queries, so sign-off
# reads the parasitics again after the SDC. We do the same, to match its figures.
read_spef $::env(CHECK_SPEF)

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [get_full_name $object]
}

# Whole design
foreach clock [all_clocks] {
  puts "clock [get_full_name $clock] [ps [$clock period]]"
}
puts "worst setup [ps [sta::worst_slack_cmd max]] hold [ps [sta::worst_slack_cmd min]]"

# Ports by bus
# A clock port, one held by case analysis and one left open have no data path of their own. The
# pin slack of every other port says whether any check is reached through it.
set buses {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set port_name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    puts "port $port_name $direction clock"
    continue
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    puts "port $port_name $direction constant $value"
    continue
  }
  # OpenSTA gives a port that reaches no cell a slack against a required time of zero.
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    puts "port $port_name $direction open"
    continue
  }
  puts "port $port_name $direction data [get_property $port slack_max] [get_property $port slack_min]"
  regsub {\[[0-9]+\]$} $port_name {} bus
  dict lappend buses $bus $port
}

# Worst path of each bus, with its far end and clocks
dict for {bus ports} $buses {
  set direction [get_property [lindex $ports 0] direction]
  foreach {side word} {max setup min hold} {
    set ends [expr {$direction eq "input"
      ? [sta::find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      : [sta::find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]}]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      puts "path $bus $word none"
      continue
    }
    puts "path $bus $word [ps [$worst slack]] [string map {" " _} [$worst check_role]]\
      [name [get_property $worst startpoint]] [name [$worst pin]]\
      [name [get_property $worst startpoint_clock]] [name [$worst target_clk]]"
  }
}
puts "session done"
