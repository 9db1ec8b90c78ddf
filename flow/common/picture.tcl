# Layout picture from a DEF, without the supply wires
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
