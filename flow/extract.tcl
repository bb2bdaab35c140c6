# Extraction of one routed database to SPEF, in a session of its own
#
# EXTRACT_DB names the database under the layout folder and EXTRACT_SPEF the
# SPEF to write. The extraction reorders the database's wires, after which
# the detailed router no longer reads them back, so a stage that routes
# again takes its parasitics from this separate session.

source [file dirname [info script]]/pnr_setup.tcl

read_kit_views
read_db $pnr_dir/$::env(EXTRACT_DB)

# The kit's rules with sign-off's via resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
