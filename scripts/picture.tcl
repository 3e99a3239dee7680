foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Layers/* false} $::env(IMAGE)
