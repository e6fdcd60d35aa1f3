# Picture of the placed block, or of the routed block with GSE_IMAGE=route

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(GSE_IMAGE)] ? $::env(GSE_IMAGE) : "place"}]
set files {place {place/placed.odb place/gse_placed} route {route/final.odb route/gse_routed}}
lassign [dict get $files $stage] odb picture
read_db $build/$odb

# Draw at a scale where standard cells show, without the supply straps that would cover them
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/${picture}_full.png

# Shrink it with KLayout's Qt
exec klayout -b -rd input=$build/${picture}_full.png -rd output=$build/$picture.png \
  -r [file join [file dirname [info script]] shrink_image.py]
