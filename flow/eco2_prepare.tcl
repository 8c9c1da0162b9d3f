source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The first pass leaves its antenna diodes FIRM, and the route session moves
# every cell that the repair changed, a diode on a merged net too (ODB-0359).
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr count
  }
}
puts "eco2: $count firm cells set to placed"
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
