# The regions guide global placement only. Legalization keeps every other cell out of a region's
# rows, which leaves too few sites, so the groups go once the cells stand near their units.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
