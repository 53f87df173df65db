# fsp hand-off views read back in OpenSTA: flat timing at the ports, the Liberty model at the
# ports, or one mode's constraints on the netlist

source flow/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_names [list $point_macro $ends_macro $stack_macro]
set folder $::env(HANDOFF_DIR)
set role $::env(HANDOFF_CHECK)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_REPORT)
if {$corner ni {SS FF}} {
  error "unknown corner $corner"
}
# The kit's suppression list is written for OpenROAD, which names the tool.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
suppress_message STA 1212

# The report is written under a temporary name and renamed at the end, so that a session that
# stops half way leaves none behind.
file delete $output
file mkdir [file dirname $output]
set report [open $output.partial w]

# Kit and macro views at the corner
# The ICG's falling arc carries the condition ENA + !ENA*SE. Where case analysis holds ENA or SE at
# 1, OpenSTA disables the gate's default arc and every lane register goes unclocked, so the
# sequential libraries are read from a copy without that condition, as sign-off reads them.
proc read_cells {} {
  global platform_dir macro_names corner folder
  source $platform_dir/liberty_suppressions.tcl
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      set path $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
      if {$group eq "SEQ"} {
        set handle [open $path]
        set text [read $handle]
        close $handle
        if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
          error "$path has no clock gate arc to mend"
        }
        file mkdir $folder/check/liberty
        set path $folder/check/liberty/[file tail $path].[pid]
        set handle [open $path w]
        puts -nonewline $handle $text
        close $handle
      }
      read_liberty $path
      if {$group eq "SEQ"} {
        file delete $path
      }
    }
  }
  foreach macro $macro_names {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Port groups by clock, as the mode constraints give their delays
set port_clocks {
  core_clk {mask_* poly_* scan_in* scan_out* scan_en test_mode core_rst_n}
  apb_clk {apb_p* apb_rst_n}
  tck {tms tdi tdo trst_n}
}

# Every port is timed from zero at its own clock's edge and without uncertainty, so that the two
# sessions' slacks differ by the block's arcs alone.
proc time_ports_from_zero {} {
  global port_clocks
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  dict for {clock patterns} $port_clocks {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay 0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
      set_output_delay 0 -clock $clock $outputs
    }
  }
}

# Worst setup and hold slack from each input, and latest and earliest arrival at each output, in ps
proc report_ports {} {
  global report
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_inputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set figures {}
    foreach side {max min} {
      set worst none
      foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures $worst
    }
    puts $report "input $name setup_slack [lindex $figures 0] hold_slack [lindex $figures 1]"
    incr count
  }
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_outputs]] {
    set name [get_full_name $port]
    set figures {}
    foreach side {max min} {
      set extreme none
      foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        if {$extreme eq "none" || ($side eq "max" ? $arrival > $extreme : $arrival < $extreme)} {
          set extreme $arrival
        }
      }
      lappend figures $extreme
    }
    puts $report "output $name late_arrival [lindex $figures 0] early_arrival [lindex $figures 1]"
    incr count
  }
  puts $report "ports $count"
}

# Flat timing of the final database, from its netlist and parasitics
# The model was written from the functional constraints without driving cells, so they are read
# here the same way. The clock tree is not marked as built, so the port delays have no reference
# pin and can be set to zero.
if {$role eq "flat"} {
  read_cells
  read_verilog $folder/fsp.v
  link_design fsp
  set spef $folder/fsp_[string tolower $corner].spef
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line {^\*DIVIDER (\S)} $header -> divider]} {
    error "$spef has no divider line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # A driver without parasitics counts only where its net has a load.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set counts {}
  set loaded 0
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {$line ne "" && $section eq "unannotated"} {
      set pin [sta::find_pin $line]
      if {$pin eq "NULL" || $pin eq ""} {
        error "report_parasitic_annotation names $line, which is no pin"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr loaded
        puts "unannotated driver with a load: $line"
      }
    } elseif {$line ne "" && $section eq ""} {
      error "report_parasitic_annotation line not understood: $line"
    }
  }
  if {[dict size $counts] != 2} {
    error "report_parasitic_annotation gave no counts"
  }
  puts $report "unannotated [dict get $counts unannotated] loaded $loaded partial [dict get $counts {partially unannotated}]"

  rename ::sta::set_driving_cell {}
  proc ::sta::set_driving_cell {args} {}
  proc ::set_driving_cell {args} {}
  read_sdc constraints/func.sdc
  time_ports_from_zero
  report_ports

# Liberty models of the block in a wrapper that takes the netlist's ports
# The late model is read for the late side and the early one beside it for the early side, as a
# chip-level session reads a block's views. Clocks, the port load and the bound on the resets are
# those of the functional constraints. The top's early and late derates reach the block as they
# reach any cell, so the common constraints' values go on the block's cell as cell delay derates.
# OpenSTA applies the early one to the early model's clock-to-output arcs and the late one to the
# late model's, and neither to a setup or hold arc, which hold the block's own.
} elseif {$role eq "model"} {
  foreach {side suffix} {max "" min _min} {
    set library $folder/fsp_[string tolower $corner]$suffix.lib
    set handle [open $library]
    set title [gets $handle]
    close $handle
    if {![regexp {^library \((\S+)\) \{$} $title -> name]} {
      error "$library begins with $title"
    }
    read_liberty -$side $library
    if {![llength [get_lib_cells -quiet $name/fsp]]} {
      error "$library holds no cell fsp, and OpenSTA pairs the two views by the cell's name"
    }
    puts $report "library $side $name"
  }
  set handle [open $folder/fsp.v]
  set declarations {}
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[llength $names]} {
      break
    }
  }
  close $handle
  if {![llength $names]} {
    error "$folder/fsp.v declares no ports"
  }
  file mkdir $folder/check
  set wrapper $folder/check/model_[string tolower $corner].v
  set handle [open $wrapper w]
  puts $handle "module fsp_top ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  fsp block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design fsp_top

  set handle [open constraints/func.sdc]
  set text [read $handle]
  close $handle
  set handle [open constraints/common.sdc]
  append text \n [read $handle]
  close $handle
  # An empty object list would make the derate global, so the cell must be found. OpenSTA takes a
  # derate from the cell that the instance is linked to, the late model's, for both models.
  set block_cell [get_lib_cells -quiet -of_objects [get_cells -quiet block]]
  if {[llength $block_cell] != 1} {
    error "the wrapper's block instance is linked to no single cell"
  }
  set cell_name [get_full_name $block_cell]
  set taken {create_clock 0 set_load 0 set_timing_derate 0 reset_inputs 0}
  foreach line [split $text \n] {
    if {[regexp {^\s*(create_clock|set_load)\s} $line -> command]
        || [regexp {^\s*(?:set|set_max_delay|set_false_path)\s.*\m(reset_inputs)\M} $line -> command]} {
      eval $line
      dict incr taken $command
    } elseif {[regexp {^\s*(set_timing_derate) -(early|late) ([0-9.]+)\s*$} $line -> command side derate]} {
      set_timing_derate -cell_delay -$side $derate $block_cell
      puts $report "derate $side $cell_name $derate"
      dict incr taken $command
    }
  }
  if {$taken ne {create_clock 3 set_load 1 set_timing_derate 2 reset_inputs 3}} {
    error "the functional constraints gave $taken, not three clocks, one load, two derates and the reset bound"
  }
  time_ports_from_zero
  report_ports

# One mode's constraints on the netlist, read strictly, and its unconstrained endpoints
} elseif {$role eq "constraints"} {
  set mode $::env(HANDOFF_MODE)
  read_cells
  read_verilog $folder/fsp.v
  link_design fsp

  set warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::warnings "STA-$id $message"
    ::sta::sta_warn_plain $id $message
  }
  read_sdc $folder/constraints/fsp_$mode.sdc
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  foreach warning $warnings {
    puts $report "sdc_warning $warning"
  }
  puts $report "sdc_warnings [llength $warnings]"

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  puts $text
  set unconstrained 0
  set listed 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> unconstrained]} continue
    if {$unconstrained && [regexp {^\S+$} $line]} {
      puts $report "unconstrained $line"
      incr listed
      continue
    }
    error "check_setup line not understood: $line"
  }
  if {$listed != $unconstrained} {
    error "check_setup counts $unconstrained unconstrained endpoints and lists $listed"
  }
  puts $report "unconstrained_endpoints $unconstrained"
} else {
  error "HANDOFF_CHECK is $role, not flat, model or constraints"
}

puts $report "end"
close $report
file rename -force $output.partial $output
