# fsp hand-off netlist and abstract

set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Physical-only cells
# Taps, fill and decap have supply pins alone, and the netlist leaves their masters out.
set physical {}
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    dict set physical [$master getName] 1
    incr removed
  }
}
if {!$removed} {
  error "the database has no tap cells, so it is no placed fsp layout"
}
puts "handoff: netlist without $removed instances of [join [lsort [dict keys $physical]] {, }]"
write_verilog -remove_cells [dict keys $physical] $folder/fsp.v

write_abstract_lef -bloat_occupied_layers $folder/fsp.lef
