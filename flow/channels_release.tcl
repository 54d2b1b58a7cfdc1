# Channel density cap release

# Drop the density cap of the channel blockages once global placement has kept to it. They stay soft, so
# the legalizer and the later repairs may still use the channels, and a DEF can carry them: DEF has no form
# for a blockage that is both soft and partial.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        $blockage setMaxDensity 0.0
    }
}
