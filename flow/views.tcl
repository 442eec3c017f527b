foreach lef $::env(PLACE_LEFS) {
  read_lef $lef
}
foreach lib $::env(PLACE_LIBS) {
  read_liberty $lib
}

proc save_stage {name} {
  write_db $::env(PLACE_DIR)/$name.odb
  write_def $::env(PLACE_DIR)/$name.def
}
