# ----------------------------------------------------------------------------
# global_place.tcl : scan stitching and region release after placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl

# The output region steers global placement only. The legalizer treats it as
# a fence and would evict every repair buffer that lands inside, so it goes
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
