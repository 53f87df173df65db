# fsp scan flop replacement
# scan_replace crashes on ASAP7, so we swap each plain flop for its scan twin in the database. Flops
# with an asynchronous reset have no twin and stay, as the reset synchronizers and the TAP need.
# Until the chains are stitched after global placement, each scan flop shifts into itself, so that
# no scan input is left open and unconstrained.

source flow/setup.tcl
read_stage_input

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}

set swaps {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    lappend swaps $inst $twin
  } elseif {[regexp {^DFF} $master]} {
    dict incr kept $master
  }
}

foreach {old twin} $swaps {
  set name [$old getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$old findITerm $pin] getNet]
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_out]
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SI] connect [dict get $nets QN]
  [$new findITerm SE] connect $scan_enable
}
global_connect
puts "scan: replaced [expr {[llength $swaps] / 2}] flops"
dict for {master count} $kept {
  puts "scan: kept $count $master"
}

check_supplies 0
write_stage_output
