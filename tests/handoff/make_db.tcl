set lefs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
foreach lef {sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef} {
  read_lef $lefs/$lef
}
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
