# Placed design as DEF for the picture

source [file dirname [info script]]/../flow/setup.tcl

set database [setting DB $flow_dir/3_place.odb]
read_db $database
write_def $flow_dir/layout_image.def
puts "layout_image: wrote $flow_dir/layout_image.def from $database"
