# Layout picture

source $::env(FLOW_SCRIPTS)/common.tcl
read_db $stage_dir/$::env(PICTURE_STAGE).odb

# Draw cells and memories without the supply straps and names
file delete -force $::env(PICTURE_FILE)
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
  error "no picture written"
}
progress "wrote $::env(PICTURE_FILE)"
