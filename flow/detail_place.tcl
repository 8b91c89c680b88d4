# The density caps over the channels steer global placement. The legalizer
# takes any blockage as closed and would empty the channels, so the caps go
# before it runs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
