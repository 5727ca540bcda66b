# Parasitics of the routed slice for the reports and the hand-off view

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
write_spef $::env(CHECK_SPEF)
