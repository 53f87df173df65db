# fsp hand-off timing views of one corner: parasitics and a Liberty model, or one mode's constraints

source flow/setup.tcl
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set folder $::env(HANDOFF_DIR)
set spef $folder/fsp_[string tolower $corner].spef

# Kit views at the corner, the libraries that sign-off reads
source $platform_dir/liberty_suppressions.tcl
foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$stamp
  }
}
foreach macro $macro_names {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Names of the tree's buffers and nets
# Synthesis leaves the flattened hierarchy's slashes bare, and the tree builder escapes them in the
# names that it makes. The SPEF reader finds only one of the two forms, so the tree's names take
# the bare one, as in sign-off's own extraction. The netlist writer gives both forms the same name.
set named [concat [$block getInsts] [$block getNets]]
if {[lsearch -regexp [lmap object $named {$object getName}] {[^\\]/}] >= 0} {
  set renamed 0
  foreach object $named {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "handoff: $renamed tree names take the bare slash"
}

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$::env(HANDOFF_ODB) is not routed"
}

# Parasitics
# The extraction rules hold no via resistance, so the platform's figures are set first. The writer
# keeps the flattened names' slashes bare under a slash divider, and the reader would take them
# for module boundaries, so the database's own copy under work/ gets a bar as divider. It serves
# these sessions alone.
source $platform_dir/setRC.tcl
set work_spef $folder/work/fsp_[string tolower $corner].spef
if {$view eq "parasitics"} {
  file mkdir $folder/work
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work_spef
  exec sed -i {1,30s/^\*DIVIDER \/$/*DIVIDER |/} $work_spef
}
if {![file exists $work_spef]} {
  error "$work_spef is missing: write the corner's parasitics first"
}
set input [open $work_spef]
set header [read $input 2000]
close $input
if {![regexp -line {^\*DIVIDER \|$} $header]} {
  error "$work_spef has no bar as divider"
}
sta::set_path_divider |
read_spef $work_spef
sta::set_path_divider /

# A net or pin that the reader can't find only warns, so every net with a load must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare {}
foreach line [split $report \n] {
  dict set bare [string map {\\ {}} [string trim $line]] 1
}
set missing 0
foreach net [$block getNets] {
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
  error "$work_spef leaves $missing nets with no or partial parasitics"
}
set ::clock_tree_built 1

# Hand-off parasitics
# OpenSTA reading the Verilog netlist finds no name with a slash in the bar-divided copy, so the
# hand-off copy has the usual slash as divider and escapes every slash inside a name, which makes
# each name one flat instance or net of the netlist.
if {$view eq "parasitics"} {
  exec sed -E -e {1,30s#^\*DIVIDER \|$#*DIVIDER /#} \
    -e {/^\*NAME_MAP/,/^\*(PORTS|D_NET)/{/^\*[0-9]+ /s#([^\\])/#\1\\/#g}} $work_spef > $spef.partial
  file rename -force $spef.partial $spef
  exit
}

# Liberty model of the functional mode
# write_timing_model counts an input's driving cell into each of its arcs and an output's load into
# each clock-to-output table, and the parent adds its own driver and load again, so the model is
# written from the mode's constraints without either.
if {$view eq "liberty"} {
  set library fsp_[string tolower $corner]
  set nominal_model $folder/work/${library}_nominal.lib
  set derated_model $folder/work/${library}_derated.lib
  foreach command {set_driving_cell set_load} {
    rename ::sta::$command {}
    proc ::sta::$command {args} {}
    proc ::$command {args} {}
  }
  read_mode_sdc func
  write_timing_model -library_name $library -cell_name fsp $nominal_model

  # Derates of the common constraints
  # write_timing_model sets every timing derate aside while it works, so the model has nominal
  # delays. The derates are read here to be put into the delays themselves.
  set handle [open constraints/common.sdc]
  set constraints [read $handle]
  close $handle
  set derates {}
  set cell_derates {}
  foreach line [split $constraints \n] {
    if {![regexp {^\s*set_timing_derate\s} $line]} continue
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
      dict set derates $side $value
    } elseif {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s+\[get_lib_cells\s+\{([^\}]*)\}\]\s*$} \
                 $line -> side value patterns]} {
      foreach cell [get_lib_cells $patterns] {
        dict set cell_derates [get_name $cell] $side $value
      }
    } else {
      error "constraints/common.sdc: derate not understood: [string trim $line]"
    }
  }
  if {[lsort [dict keys $derates]] ne {early late}} {
    error "constraints/common.sdc gives no global early and late derates"
  }
  dict for {cell sides} $cell_derates {
    if {[lsort [dict keys $sides]] ne {early late}} {
      error "constraints/common.sdc derates $cell on one side only"
    }
  }
  puts "handoff: derates early [dict get $derates early], late [dict get $derates late],\
        cell delays of [join [lsort [dict keys $cell_derates]] {, }] by their own"
  set derated_setup [sta::worst_slack -max]
  set derated_hold [sta::worst_slack -min]

  # Derated delays as annotation
  # The session's delays go out as SDF, and come back with each minimum multiplied by its early
  # derate and each maximum by its late one. Cell delays and wires take the global derate, and the
  # macros' cell delays their own. The timing checks are left out, so that the timer computes them
  # from the library as before, underated as in the common constraints.
  # read_sdf finds an instance's pins only where the slashes inside its name are escaped, as
  # write_sdf writes them, so the instances take that form from here on.
  foreach inst [$block getInsts] {
    if {[regsub -all {([^\\])/} [$inst getName] {\1\\/} escaped]} {
      $inst rename $escaped
    }
  }
  set sdf $folder/work/${library}_nominal.sdf
  write_sdf -digits 6 -no_timestamp $sdf

  # read_sdf matches the kit's conditions where they are bare (COND ~B) and misses those in
  # parentheses, giving their arcs the value of the unconditional entry between the same pins. That
  # entry therefore takes the earliest minimum and the latest maximum of all the arcs between the
  # pins, which the timer would take, and the conditional entries keep their own values.
  set input [open $sdf]
  set output [open $folder/work/${library}_derated.sdf w]
  set early [dict get $derates early]
  set late [dict get $derates late]
  set cell_type ""
  set scaled 0
  set checks 0
  set delays 0
  set condition ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      set checks 1
      continue
    }
    if {$checks} {
      if {[regexp {^\s*\)\s*$} $line]} {
        set checks 0
      }
      continue
    }
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
      set early [dict get $derates early]
      set late [dict get $derates late]
      if {[dict exists $cell_derates $cell_type]} {
        set early [dict get $cell_derates $cell_type early]
        set late [dict get $cell_derates $cell_type late]
      }
    }
    if {!$delays} {
      if {[regexp {^\s*\(ABSOLUTE\s*$} $line]} {
        set delays 1
        set entries {}
        set extremes {}
      }
      puts $output $line
      continue
    }

    # Entries of one cell or of the top's wires
    if {[regexp {^\s*\(COND(ELSE)?\s} $line]} {
      if {[string first IOPATH $line] >= 0} {
        error "$sdf: condition not understood: $line"
      }
      set condition $line
      continue
    }
    if {![regexp {^\s*\)\s*$} $line]} {
      # An empty value, as (), leaves that edge without an arc.
      set pieces [regexp -all -inline -indices {\((?:([-0-9.]+)::([-0-9.]+))?\)} $line]
      set key [string trim [string range $line 0 [lindex $pieces 0 0]-1]]
      if {![regexp {^\((IOPATH|INTERCONNECT)\s} $key -> kind]
          || ![regexp {^(\s*\((?:[-0-9.]+::[-0-9.]+)?\))+\)+\s*$} [string range $line [lindex $pieces 0 0] end]]} {
        error "$sdf: delay not understood: $line"
      }
      set values [lmap {whole minimum maximum} $pieces {
        if {[lindex $minimum 0] < 0} {
          list
        } else {
          list [string range $line {*}$minimum] [string range $line {*}$maximum]
        }
      }]
      if {[dict exists $extremes $key]} {
        # A single value holds for every edge.
        set known [dict get $extremes $key]
        set others $values
        if {[llength $known] == 1} {
          set known [lrepeat [llength $others] [lindex $known 0]]
        }
        if {[llength $others] == 1} {
          set others [lrepeat [llength $known] [lindex $others 0]]
        }
        if {[llength $known] != [llength $others]} {
          error "$sdf: $key has entries of different lengths"
        }
        dict set extremes $key [lmap old $known new $others {
          if {![llength $old]} {
            set new
          } elseif {![llength $new]} {
            set old
          } else {
            list [expr {min([lindex $old 0], [lindex $new 0])}] [expr {max([lindex $old 1], [lindex $new 1])}]
          }
        }]
      } else {
        dict set extremes $key $values
      }
      lappend entries [list $line $pieces $key $kind $condition $values]
      set condition ""
      continue
    }
    foreach entry $entries {
      lassign $entry text pieces key kind opening values
      if {$kind eq "INTERCONNECT"} {
        set factors [list [dict get $derates early] [dict get $derates late]]
      } else {
        set factors [list $early $late]
      }
      if {$opening ne ""} {
        puts $output $opening
      } else {
        set values [dict get $extremes $key]
      }
      set scaled_values [lmap pair $values {
        if {![llength $pair]} {
          string cat ()
        } else {
          format (%.6f::%.6f) [expr {[lindex $pair 0] * [lindex $factors 0]}] [expr {[lindex $pair 1] * [lindex $factors 1]}]
        }
      }]
      set start [lindex $pieces 0 0]
      set finish [lindex $pieces end-2 1]
      puts $output "[string range $text 0 $start-1][join $scaled_values { }][string range $text $finish+1 end]"
      incr scaled
    }
    set delays 0
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "$sdf holds no delays"
  }
  unset_timing_derate
  read_sdf $folder/work/${library}_derated.sdf

  # The annotation must time the block as the derates did, to the rounding of the SDF.
  # report_annotated_delay also counts the non-sequential checks between the set and reset pins of
  # a flop as net arcs. They are checks, which the SDF leaves to the library, so they are listed
  # apart and every other arc must be annotated.
  sta::redirect_string_begin
  report_annotated_delay -cell -net -report_unannotated -max_lines 100000000
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $annotation -> arcs annotated unannotated]} {
    error "report_annotated_delay gave no total"
  }
  set checks 0
  set missing {}
  foreach line [lrange [split [lindex [regexp -inline {Unannotated Arcs\n.*} $annotation] 0] \n] 1 end] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s*non-sequential (setup|hold)\s} $line]} {
      incr checks
    } else {
      lappend missing [string trim $line]
    }
  }
  if {$checks + [llength $missing] != $unannotated} {
    error "report_annotated_delay counts $unannotated arcs without annotation and lists [expr {$checks + [llength $missing]}]"
  }
  puts "handoff: $annotated of $arcs arcs annotated, $checks non-sequential checks left to the library"
  if {[llength $missing]} {
    puts [join [lrange $missing 0 19] \n]
    error "[llength $missing] delay arcs are not annotated from the derated SDF"
  }
  set annotated_setup [sta::worst_slack -max]
  set annotated_hold [sta::worst_slack -min]
  puts [format "handoff: %d delay lines scaled, worst setup slack %.2f ps with derates and %.2f ps annotated,\
                worst hold slack %.2f and %.2f ps" \
          $scaled $derated_setup $annotated_setup $derated_hold $annotated_hold]
  if {abs($annotated_setup - $derated_setup) > 0.5 || abs($annotated_hold - $derated_hold) > 0.5} {
    error "the derated annotation does not reproduce the derated timing"
  }
  write_timing_model -library_name $library -cell_name fsp $derated_model

  # Setup and hold arcs of the derated model, every other group of the nominal one
  # The top derates the block's cell as any other, and a cell delay derate reaches the model's
  # clock-to-output arcs and none of its checks. The clock-to-output arcs therefore stay nominal,
  # so that the top's derate is counted once.
  proc check_groups {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set groups {}
    set pin ""
    set group {}
    set closing ""
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} continue
      if {$closing eq "" && [regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
        set closing "$indent\}"
        set group [list $line]
        continue
      }
      if {$closing eq ""} continue
      lappend group $line
      if {$line ne $closing} continue
      set text [join $group \n]
      set closing ""
      if {![regexp {timing_type : ((setup|hold|recovery|removal)_\w+);} $text -> type]} continue
      if {![regexp {related_pin : "([^"]+)";} $text -> related]} {
        error "$path: $pin has a $type arc without a related pin"
      }
      set key [list $pin $related $type]
      if {[dict exists $groups $key]} {
        error "$path: $pin has two $type arcs to $related"
      }
      dict set groups $key $text
    }
    return [list $lines $groups]
  }
  lassign [check_groups $nominal_model] lines nominal_groups
  lassign [check_groups $derated_model] -> derated_groups
  if {[lsort [dict keys $nominal_groups]] ne [lsort [dict keys $derated_groups]]} {
    error "$nominal_model and $derated_model differ in their setup and hold arcs"
  }
  set sram_derates [lmap {cell sides} $cell_derates {
    string cat $cell " " [dict get $sides early] "/" [dict get $sides late]
  }]
  set note "Written by flow/handoff_timing.tcl. Setup and hold arcs carry the derates early\
            [dict get $derates early] and late [dict get $derates late] ([join $sram_derates {, }] on\
            cell delays), clock-to-output and clock tree arcs are nominal."
  set output [open $folder/$library.lib.partial w]
  set pin ""
  set closing ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*comment\s*:\s*"";$} $line]} {
      set line [regsub {"";} $line "\"$note\";"]
    }
    regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
    if {$closing eq "" && [regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
      set closing "$indent\}"
      set group [list $line]
      continue
    }
    if {$closing eq ""} {
      puts $output $line
      continue
    }
    lappend group $line
    if {$line ne $closing} continue
    set closing ""
    set text [join $group \n]
    if {[regexp {timing_type : ((setup|hold|recovery|removal)_\w+);} $text -> type]} {
      regexp {related_pin : "([^"]+)";} $text -> related
      set text [dict get $derated_groups [list $pin $related $type]]
      incr replaced
    }
    puts $output $text
  }
  close $output
  if {$replaced != [dict size $derated_groups]} {
    error "$replaced setup and hold arcs replaced of [dict size $derated_groups]"
  }
  puts "handoff: $replaced setup and hold arcs taken from the derated model"
  file rename -force $folder/$library.lib.partial $folder/$library.lib
  exit
}

# Mode constraints
# Written by the timer, they hold the port delays against this layout's mean clock arrival and need
# no script of the flow.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_mode_sdc $mode
  write_sdc -no_timestamp $folder/constraints/fsp_$mode.sdc
  exit
}
error "HANDOFF_VIEW is $view, not parasitics, liberty or sdc"
