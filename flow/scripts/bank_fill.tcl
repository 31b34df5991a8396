# Filler cells in every gap of the rows, after the top's last ECO stage
source [file join [file dirname [info script]] common.tcl]
load_stage 5_2_swap.odb

# The placement blockages that keep cells off the rows that no strap reaches
# also kept filler out, and a stretch of such a row between two blockages
# that holds cells then had an n-well with no tap (run bank_closure6). Every
# row is filled to its ends, so every n-well runs on to a tap.
set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Removed [llength $blockages] placement blockages ahead of the filler"

filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect

save_stage 5_3_fill.odb
