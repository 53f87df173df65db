# One corner and mode of a layout database for the clock and macro hold checks, or its parasitics alone

source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_names [list $point_macro $ends_macro $stack_macro]
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}

# Kit views
source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
# The ICG's falling arc carries the condition ENA + !ENA*SE. Where case analysis holds ENA or SE
# at 1, OpenSTA then disables the default arc and the gate passes no rising edge, which leaves
# every lane register unclocked in shift and BIST modes. We read the sequential libraries from a
# copy without that condition, as the gate passes the clock whenever it is open.
proc mended_liberty {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    error "$path has no clock gate arc to mend"
  }
  set folder [expr {[info exists ::env(CHECK_LIBERTY)] ? $::env(CHECK_LIBERTY) : "build/checks/liberty"}]
  file mkdir $folder
  set copy $folder/[file tail $path]
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  return $copy
}

# The kit holds two SIMPLE RVT libraries at FF, so we name the releases that the platform reads.
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set path $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    if {$group eq "SEQ"} {
      set path [mended_liberty $path]
    }
    read_liberty $path
  }
}
foreach macro $macro_names {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform_dir/setRC.tcl
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {[info exists ::env(CHECK_WRITE_SPEF)]} {
  if {$routed && $::env(CHECK_WRITE_SPEF) ne ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(CHECK_WRITE_SPEF)
    puts "parasitics extracted"
  }
  puts "session done"
  exit
}
# Parasitics under the file's own divider
# A net that the reader can't find only warns, so every net with a load must be annotated.
proc read_parasitics {spef} {
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line {^\*DIVIDER (\S)} $header -> divider]} {
    error "$spef has no divider line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare {}
  foreach line [split $report \n] {
    dict set bare [string map {\\ {}} [string trim $line]] 1
  }
  set missing 0
  foreach net [[ord::get_db_block] getNets] {
    set pins [concat [$net getITerms] [$net getBTerms]]
    if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} continue
    foreach pin $pins {
      if {[dict exists $bare [string map {\\ {}} [$pin getName]]]} {
        incr missing
        break
      }
    }
  }
  if {$missing} {
    error "$spef leaves $missing nets with no or partial parasitics"
  }
}

if {!$routed} {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} elseif {$spef ne ""} {
  read_parasitics $spef
  puts "parasitics read from $spef"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  puts "parasitics extracted"
}

# Clock tree cells on core_clk
# Before clock tree synthesis the port drives every register through the lane clock gates
# alone. We then leave the clocks ideal, since a propagated clock on that one net says nothing.
proc clock_tree_cells {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set count 0
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} continue
      if {![string match ICG* $master]} {
        incr count
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $count
}
set tree_cells [clock_tree_cells core_clk]
puts "clock_tree_cells $tree_cells"

# Mode constraints
set mode $::env(CHECK_MODE)
if {$tree_cells} {
  set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {$tree_cells} {
  set_propagated_clock [all_clocks]
}
puts "time_unit_s [sta::time_ui_sta 1.0]"
