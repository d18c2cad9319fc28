# ============================================================================
# picture.tcl
# Layout picture of a DEF
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
