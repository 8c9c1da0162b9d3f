# One corner a session, because with several corners loaded the fast view
# takes the slow corner's delays.
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_LIBS HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timing model: $name is not set"
  }
}
foreach file [concat $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_LIBS) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    error "timing model: $file is missing"
  }
}

read_db $::env(HANDOFF_ODB)
set top [[ord::get_db_block] getName]

# The parasitics must be of this design, or read_spef leaves it bare with only warnings.
set spef [open $::env(HANDOFF_SPEF)]
set design ""
for {set line 0} {$line < 20 && [gets $spef text] >= 0} {incr line} {
  regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design
}
close $spef
if {$design ne $top} {
  error "timing model: $::env(HANDOFF_SPEF) is of design '$design', the database of $top"
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Unannotated drivers are the tree's dummy loads and the pads' nets to their
# bond pads, which carry no extracted wire.
report_parasitic_annotation

write_timing_model -library_name ${top}_$::env(HANDOFF_CORNER) -cell_name $top $::env(HANDOFF_LIBERTY)
