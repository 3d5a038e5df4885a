# ----------------------------------------------------------------------------
# virus_activity.tcl : read the virus activity into OpenSTA
# ----------------------------------------------------------------------------

foreach library $::env(VIRUS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIRUS_PART_V)
read_verilog $::env(VIRUS_TOP_V)
link_design $::env(VIRUS_LEVEL)

read_saif -scope $::env(VIRUS_SCOPE) $::env(VIRUS_SAIF)
report_activity_annotation
