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

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Parasitics
# The extraction rules hold no via resistance, so the platform's figures are set first. Where the
# name map holds a bare slash from the flattened hierarchy, the divider becomes a bar, since the
# reader would take that slash for a module boundary.
if {$routed} {
  source $platform_dir/setRC.tcl
  if {$view eq "liberty"} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    set input [open $spef]
    set bare 0
    while {[gets $input line] >= 0 && ![string match {\*D_NET*} $line]} {
      if {[regexp {^\*[0-9]+ \S*[^\\\s]/} $line]} {
        set bare 1
        break
      }
    }
    close $input
    if {$bare} {
      exec sed -i {1,30s/^\*DIVIDER \/$/*DIVIDER |/} $spef
    }
  }
  if {![file exists $spef]} {
    error "$spef is missing: write the corner's Liberty view first"
  }
  set input [open $spef]
  set header [read $input 2000]
  close $input
  if {![regexp -line {^\*DIVIDER (\S)} $header -> divider]} {
    error "$spef has no divider line"
  }

  sta::set_path_divider $divider
  read_spef $spef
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
  set ::clock_tree_built 1
} elseif {[info exists ::env(HANDOFF_ESTIMATE)] && $::env(HANDOFF_ESTIMATE)} {
  puts "handoff: $::env(HANDOFF_ODB) is not routed, so parasitics are estimated from placement and clocks are ideal"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  error "$::env(HANDOFF_ODB) is not routed: set HANDOFF_ESTIMATE=1 for views from placement estimates"
}

# Liberty model of the functional mode
# write_timing_model counts an input's driving cell into each of its arcs, and the parent adds its
# own driver again, so the model is written from the mode's constraints without driving cells.
if {$view eq "liberty"} {
  rename ::sta::set_driving_cell {}
  proc ::sta::set_driving_cell {args} {}
  proc ::set_driving_cell {args} {}
  read_mode_sdc func
  write_timing_model -library_name fsp_[string tolower $corner] -cell_name fsp $folder/fsp_[string tolower $corner].lib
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
error "HANDOFF_VIEW is $view, not liberty or sdc"
