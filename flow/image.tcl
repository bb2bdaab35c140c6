# Layout picture of one stage's database

source [file dirname [info script]]/pnr_setup.tcl

read_kit_views
read_db $pnr_dir/$::env(PNR_STAGE).odb
# The Metal1 rails would cover the cells at this scale.
save_image -resolution 2 -display_option {Layers/Metal1 false} -display_option {Layers/Metal5 false} \
  $pnr_dir/$::env(PNR_STAGE).png
