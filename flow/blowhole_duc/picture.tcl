# Blowhole-DUC layout picture

source [file join [file dirname [info script]] setup.tcl]

read_def $::env(DEF)

# Draw cells, macros and pins without the supply straps
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} $::env(IMAGE)
