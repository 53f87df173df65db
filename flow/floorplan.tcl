# fsp floorplan: outline, macros, rows and taps, and pins

source flow/setup.tcl
read_stage_input
read_mode_sdc func

set db [ord::get_db]
set block [ord::get_db_block]

# Area to place
# Flops are counted at their scan twin's size, since scan replacement follows before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Macros by lane
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set lanes [lane_of $inst] [[$inst getMaster] getName] $inst
  }
}
set lane_count [dict size $lanes]
dict for {lane macros} $lanes {
  foreach macro $macro_names {
    if {![dict exists $macros $macro]} {
      error "lane $lane has no $macro"
    }
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $lanes $lane]} {
    error "lanes are not numbered 0 to [expr {$lane_count - 1}]"
  }
}
puts "floorplan: $lane_count lanes, cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

set point_master [$db findMaster $point_macro]
set point_width [um [$point_master getWidth]]
set point_height [um [$point_master getHeight]]
set ends_master [$db findMaster $ends_macro]
set ends_height [um [$ends_master getHeight]]
set stack_master [$db findMaster $stack_macro]
set stack_height [um [$stack_master getHeight]]
set row_height 0.27
set site_width 0.054

# Outline
# The core is sized for the starting utilization, with taps measured from a first try. It is kept
# tall enough for the point macros and a control band beneath them.
set tap_area 0.0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set core_area [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
  set core_height [expr {max(sqrt($core_area / $aspect_target), $point_height + $macro_halo + $control_band_min)}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Lane columns
  # Lanes stand west to east in lane order between the ingress and egress strips. Each point
  # macro sits at the east side of its column, flush with the north edge, pins facing west into
  # its lane. The chain-end and split-stack macros sit at the west side, mirrored to face east.
  set core_left $core_margin
  set core_top [expr {$core_margin + $core_height}]
  set column_width [expr {($core_width - $ingress_width - $egress_width) / $lane_count}]
  set side_width [um [expr {max([$ends_master getWidth], [$stack_master getWidth])}]]
  if {$column_width < $point_width + $side_width + 2 * $macro_halo} {
    error "lane columns of [format %.2f $column_width] um leave no room between the macros"
  }
  # Macro origins lie on the 48 nm grid of the M4 tracks, which puts every macro pin on a track.
  # Point macros round west and side macros east, so that neighbours never overlap.
  set track_pitch 0.048
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
      $inst setLocation 0 0
    }
  }
  dict for {lane macros} $lanes {
    set column_left [expr {$core_left + $ingress_width + $lane * $column_width}]
    set column_right [expr {$column_left + $column_width}]
    set placements [list \
      $point_macro $point_orientation floor [expr {$column_right - $point_width}] [expr {$core_top - $point_height}] \
      $ends_macro $side_orientation ceil $column_left [expr {$core_top - $ends_height}] \
      $stack_macro $side_orientation ceil $column_left [expr {$core_top - $stack_depth - $stack_height}]]
    foreach {macro orientation round x y} $placements {
      set x [expr {[::tcl::mathfunc::$round [expr {$x / $track_pitch}]] * $track_pitch}]
      set y [expr {floor($y / $track_pitch) * $track_pitch}]
      place_macro -macro_name [[dict get $macros $macro] getName] -orientation $orientation -exact -location [list $x $y]
    }
  }

  # Rows and taps
  # Rows are cut around each macro by its halo, which is the macros' keep-out.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      odb::dbInst_destroy $inst
    }
  }
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
      set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set achieved [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
  puts "floorplan: try $attempt, core [format %.3f $core_width] x [format %.3f $core_height] um,\
    taps [format %.1f $tap_area] um2, utilization [format %.4f $achieved]"
  if {abs($achieved - $utilization) <= $utilization_tolerance / 2} {
    break
  }
}
if {abs($achieved - $utilization) > $utilization_tolerance} {
  error "starting utilization [format %.4f $achieved] misses $utilization"
}
if {$core_width / $core_height > $aspect_limit || $core_height / $core_width > $aspect_limit} {
  error "aspect [format %.3f [expr {$core_width / $core_height}]] is beyond $aspect_limit"
}

# Macro keep-outs
# The cut rows keep cells out of the halos once legalized, and a blockage over each halo keeps
# the global placer out too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Pins
# Ports are spread evenly over a span of their edge, in bit order, and centred on routing tracks.
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : 0}]
        lappend matched [list $index $name]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

proc place_edge_pins {edge layer_name ports from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [um [$layer getWidth]]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    set pitch [um [lindex [$grid getGridY] 1]]
    set offset [um [lindex [$grid getGridY] 0]]
  } else {
    set pitch [um [lindex [$grid getGridX] 1]]
    set offset [um [lindex [$grid getGridX] 0]]
  }
  set step [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    switch $edge {
      west {set location [list [um [$die xMin]] $track]; set size [list 0.192 $width]}
      east {set location [list [um [$die xMax]] $track]; set size [list 0.192 $width]}
      south {set location [list $track [um [$die yMin]]]; set size [list $width 0.192]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set die_top [expr {$core_top + $core_margin}]
set die_right [expr {$core_width + 2 * $core_margin}]
place_edge_pins west $west_pin_layer \
  [ordered_ports {mask_ready mask_valid mask_sof mask_eor mask_camera* mask_labels*}] 2.0 [expr {$die_top - 2.0}]
place_edge_pins east $east_pin_layer \
  [ordered_ports {poly_tready poly_tvalid poly_tlast poly_tdata*}] 2.0 [expr {$die_top - 2.0}]

# South edge groups, with the core clock at the middle of the die
place_edge_pins south $south_pin_layer [ordered_ports {scan_in* scan_en test_mode scan_out*}] \
  [expr {0.04 * $die_right}] [expr {0.40 * $die_right}]
place_edge_pins south $south_pin_layer [ordered_ports {core_clk core_rst_n}] \
  [expr {0.48 * $die_right}] [expr {0.52 * $die_right}]
place_edge_pins south $south_pin_layer [ordered_ports {apb_clk apb_rst_n apb_p*}] \
  [expr {0.58 * $die_right}] [expr {0.90 * $die_right}]
place_edge_pins south $south_pin_layer [ordered_ports {tck trst_n tms tdi tdo}] \
  [expr {0.92 * $die_right}] [expr {0.98 * $die_right}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "FIRM"} {
      error "port [$bterm getName] has no pin"
    }
  }
}

write_stage_output
