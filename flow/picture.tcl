source [file join [file dirname [info script]] settings.tcl]

# LAYOUT
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
        $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/$bondpad_master.lef] {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# IMAGE
# The supply grid covers the cells at this scale, so the top metals are left out of the picture.
save_image -resolution 5.0 \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/TopVia2 false} \
    $::env(PICTURE_PNG)
