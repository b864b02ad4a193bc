source [file dirname [info script]]/../flow/lionrock_spc/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $::env(PICTURE_DB)

# Supply straps hide everything else at this scale.
save_image -resolution 3 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_FILE)
