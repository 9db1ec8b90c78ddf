# Layout picture from a DEF, without the supply wires
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
