# ----------------------------------------------------------------------------
# extract.tcl : top parasitics of a routed stage
# ----------------------------------------------------------------------------

source flow/mcw_top/setup.tcl

set stage $::env(EXTRACT_STAGE)
read_kit_lefs
read_lef $::env(PART_LEF)
read_db $build/$stage.odb

# The kit has one set of extraction rules. The partitions are abstracts
# here, so only the top's own nets are extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
