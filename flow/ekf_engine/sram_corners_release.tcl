# Engine density at the SRAM corners, released before the fill

load_stage 12_eco
set block [ord::get_db_block]

# Remove the corner blockages, which belong to the SRAMs, so that the fillers close every row
# there. The fill stops at a blockage, and a row left open there cuts its n-well off the taps.
set removed 0
foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    if {$owner ne "NULL" && [[$owner getMaster] getName] eq $sram_master} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "sram corners: $removed blockages removed before the fill, [llength [$block getBlockages]] left"
