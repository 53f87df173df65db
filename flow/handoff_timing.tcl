# fsp hand-off timing views of one corner: parasitics, late and early Liberty, or mode constraints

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

# Liberty models of the functional mode, late and early
# write_timing_model counts an input's driving cell into each of its arcs and an output's load into
# each clock-to-output table, and the parent adds its own driver and load again, so the models are
# written from the mode's constraints without either.
if {$view eq "liberty"} {
  set library fsp_[string tolower $corner]
  set nominal_model $folder/work/${library}_nominal.lib
  set derated_model $folder/work/${library}_derated.lib
  set early_model $folder/work/${library}_early.lib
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

  # Derated and early delays as annotation
  # The session's delays go out as SDF and come back in two copies. The derated copy has each
  # minimum multiplied by its early derate and each maximum by its late one. Cell delays and wires
  # take the global derate, and the macros' cell delays their own. The early copy has every delay
  # at its nominal minimum, so that the latest path that write_timing_model takes is made of early
  # delays. The timing checks are left out of both, so that the timer computes them from the
  # library as before, underated as in the common constraints.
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
  set derated_sdf $folder/work/${library}_derated.sdf
  set early_sdf $folder/work/${library}_early.sdf
  set outputs [list [open $derated_sdf w] [open $early_sdf w]]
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
      foreach output $outputs {
        puts $output $line
      }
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
        foreach output $outputs {
          puts $output $opening
        }
      } else {
        set values [dict get $extremes $key]
      }
      set derated_values [lmap pair $values {
        if {![llength $pair]} {
          string cat ()
        } else {
          format (%.6f::%.6f) [expr {[lindex $pair 0] * [lindex $factors 0]}] [expr {[lindex $pair 1] * [lindex $factors 1]}]
        }
      }]
      set early_values [lmap pair $values {
        if {![llength $pair]} {
          string cat ()
        } else {
          format (%.6f::%.6f) [lindex $pair 0] [lindex $pair 0]
        }
      }]
      set start [lindex $pieces 0 0]
      set finish [lindex $pieces end-2 1]
      foreach output $outputs scaled_values [list $derated_values $early_values] {
        puts $output "[string range $text 0 $start-1][join $scaled_values { }][string range $text $finish+1 end]"
      }
      incr scaled
    }
    set delays 0
    foreach output $outputs {
      puts $output $line
    }
  }
  close $input
  foreach output $outputs {
    close $output
  }
  if {!$scaled} {
    error "$sdf holds no delays"
  }
  unset_timing_derate

  # Earliest and latest arrival at each output and edge, in ps
  proc output_arrivals {side} {
    set arrivals {}
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 20 -endpoint_path_count 20] {
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          set key [list [get_full_name $port] $edge]
          if {![dict exists $arrivals $key]
              || ($side eq "max" ? $arrival > [dict get $arrivals $key] : $arrival < [dict get $arrivals $key])} {
            dict set arrivals $key $arrival
          }
        }
      }
    }
    return $arrivals
  }
  set earliest [output_arrivals min]
  read_sdf $derated_sdf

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

  # Early model
  # The early copy holds the same entries, so it replaces every delay of the derated one.
  # write_timing_model writes one table an output and clock edge from the latest path there, which
  # is the earliest path only where one path reaches the output. Every output must therefore arrive
  # as late under the early copy as it did early without it.
  read_sdf $early_sdf
  set latest [output_arrivals max]
  if {[lsort [dict keys $latest]] ne [lsort [dict keys $earliest]]} {
    error "the early annotation times other outputs than the session did"
  }
  set worst_key ""
  set worst 0.0
  dict for {key arrival} $earliest {
    set difference [expr {[dict get $latest $key] - $arrival}]
    if {$worst_key eq "" || abs($difference) > abs($worst)} {
      set worst_key $key
      set worst $difference
    }
  }
  puts [format "handoff: %d output edges, latest arrival under the early annotation at most %.2f ps from the\
                earliest nominal one (%s)" [dict size $earliest] $worst [join $worst_key { }]]
  if {abs($worst) > 0.5} {
    error "the latest path to [join $worst_key { }] under the early annotation is not its earliest path"
  }
  write_timing_model -library_name ${library}_min -cell_name fsp $early_model

  set check_types {setup_rising setup_falling hold_rising hold_falling recovery_rising recovery_falling
                   removal_rising removal_falling}
  set output_types {rising_edge falling_edge}

  # Timing groups of a model by pin, related pin and type
  # The clock tree groups are not keyed, since a clock of both edges has two of each, and every
  # model keeps the nominal model's.
  proc timing_groups {path types} {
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
      if {![regexp {timing_type : (\w+);} $text -> type]} {
        error "$path: $pin has a timing group without a type"
      }
      if {$type in {min_clock_tree_path max_clock_tree_path}} continue
      if {$type ni $types} {
        error "$path: timing type $type at $pin not known to the hand-off"
      }
      set related ""
      regexp {related_pin : "([^"]+)";} $text -> related
      set key [list $pin $related $type]
      if {[dict exists $groups $key]} {
        error "$path: $pin has two $type groups to $related"
      }
      dict set groups $key $text
    }
    return [list $lines $groups]
  }

  # Model lines with the groups of the given types taken from another model
  proc merge_groups {lines groups types note} {
    set lines [split [join $lines \n] \n]
    set merged {}
    set noted 0
    set pin ""
    set closing ""
    set replaced 0
    foreach line $lines {
      if {[regexp {^(\s*comment\s*:\s*)".*";$} $line -> opening]} {
        set line "$opening\"$note\";"
        incr noted
      }
      regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
      if {$closing eq "" && [regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} {
        set closing "$indent\}"
        set group [list $line]
        continue
      }
      if {$closing eq ""} {
        lappend merged $line
        continue
      }
      lappend group $line
      if {$line ne $closing} continue
      set closing ""
      set text [join $group \n]
      set type ""
      regexp {timing_type : (\w+);} $text -> type
      if {$type in $types} {
        set related ""
        regexp {related_pin : "([^"]+)";} $text -> related
        set text [dict get $groups [list $pin $related $type]]
        incr replaced
      }
      lappend merged $text
    }
    set wanted 0
    foreach key [dict keys $groups] {
      if {[lindex $key 2] in $types} {
        incr wanted
      }
    }
    if {$noted != 1} {
      error "the model has $noted comment lines, not one"
    }
    if {$replaced != $wanted} {
      error "$replaced groups of types [join $types {, }] replaced of $wanted"
    }
    return [list $merged $replaced]
  }

  set types [concat $check_types $output_types]
  lassign [timing_groups $nominal_model $types] nominal_lines nominal_groups
  lassign [timing_groups $derated_model $types] -> derated_groups
  lassign [timing_groups $early_model $types] -> early_groups
  foreach {name groups} [list derated $derated_groups early $early_groups] {
    if {[lsort [dict keys $nominal_groups]] ne [lsort [dict keys $groups]]} {
      error "$nominal_model and the $name model differ in their timing groups"
    }
  }

  # Late model: setup and hold arcs of the derated model, every other group of the nominal one
  # The top derates the block's cell as any other, and a cell delay derate reaches the model's
  # clock-to-output arcs and none of its checks. The clock-to-output arcs therefore stay nominal,
  # so that the top's derate is counted once.
  set sram_derates [lmap {cell sides} $cell_derates {
    string cat $cell " " [dict get $sides early] "/" [dict get $sides late]
  }]
  set check_note "setup and hold arcs carry the derates early [dict get $derates early] and late\
                  [dict get $derates late] ([join $sram_derates {, }] on cell delays)"
  set note "Written by flow/handoff_timing.tcl. Late view, read with read_liberty -max beside ${library}_min.\
            Clock-to-output arcs from the nominal latest paths, $check_note, clock tree arcs nominal."
  lassign [merge_groups $nominal_lines $derated_groups $check_types $note] late_lines replaced
  puts "handoff: $replaced setup and hold arcs taken from the derated model"

  # Early model: the late model with the clock-to-output arcs of the early one
  # OpenSTA pairs a -min library with the -max one by the cell's name, so both cells are fsp. The
  # top's early derate on the block's cell reaches these tables as the late one reaches the late
  # model's, so they hold the nominal minimum.
  set note "Written by flow/handoff_timing.tcl. Early view, read with read_liberty -min beside $library.\
            Clock-to-output arcs from the nominal earliest paths, $check_note, clock tree arcs nominal."
  lassign [merge_groups $late_lines $early_groups $output_types $note] min_lines replaced
  set min_lines [lassign $min_lines title]
  if {$title ne "library ($library) \{"} {
    error "$nominal_model begins with $title, not library ($library)"
  }
  set title "library (${library}_min) \{"
  puts "handoff: $replaced clock-to-output arcs taken from the early model"
  foreach {name lines} [list $library $late_lines ${library}_min [concat [list $title] $min_lines]] {
    set handle [open $folder/$name.lib.partial w]
    puts $handle [join $lines \n]
    close $handle
  }
  file rename -force $folder/${library}_min.lib.partial $folder/${library}_min.lib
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
