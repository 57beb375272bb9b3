foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)

# Sign-off's SPEF names the hierarchy with its own divider, so the reader takes the one in its header.
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

write_timing_model -library_name $::env(HANDOFF_LIBRARY_NAME) -cell_name $::env(HANDOFF_CELL) \
  $::env(HANDOFF_LIBERTY)
