source flow/scripts/open.tcl
read_db $out_dir/$::env(IMAGE_SOURCE).odb
save_image -width 640 $out_dir/reports/$::env(IMAGE_SOURCE).png
