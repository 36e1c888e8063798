# Parasitic extraction

# Each corner gets its own pass with the PDK's rules for it (max RC at the
# slow corner, min RC at the fast one), written out and read back by corner.
proc extract_corners { dir } {
  file mkdir $dir
  foreach corner $::env(CORNERS) {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES_[string toupper $corner])
    write_spef $dir/$corner.spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $dir/$corner.spef
  }
}
