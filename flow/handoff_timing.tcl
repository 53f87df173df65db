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
if {$view eq "liberty"} {
  file mkdir $folder/work
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work_spef
  exec sed -i {1,30s/^\*DIVIDER \/$/*DIVIDER |/} $work_spef
}
if {![file exists $work_spef]} {
  error "$work_spef is missing: write the corner's Liberty view first"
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

# Liberty model of the functional mode
# write_timing_model counts an input's driving cell into each of its arcs and an output's load into
# each clock-to-output table, and the parent adds its own driver and load again, so the model is
# written from the mode's constraints without either.
if {$view eq "liberty"} {
  foreach command {set_driving_cell set_load} {
    rename ::sta::$command {}
    proc ::sta::$command {args} {}
    proc ::$command {args} {}
  }
  read_mode_sdc func
  write_timing_model -library_name fsp_[string tolower $corner] -cell_name fsp $folder/fsp_[string tolower $corner].lib

  # Hand-off parasitics
  # OpenSTA reading the Verilog netlist finds no name with a slash in the bar-divided copy, so the
  # hand-off copy has the usual slash as divider and escapes every slash inside a name, which makes
  # each name one flat instance or net of the netlist.
  exec sed -E -e {1,30s#^\*DIVIDER \|$#*DIVIDER /#} \
    -e {/^\*NAME_MAP/,/^\*(PORTS|D_NET)/{/^\*[0-9]+ /s#([^\\])/#\1\\/#g}} $work_spef > $spef.partial
  file rename -force $spef.partial $spef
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
