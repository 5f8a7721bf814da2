# Engine spare cells, added after the scan chains so that no chain takes a spare flop

load_stage 8_scan_stitch
add_spare_groups $spare_places
save_stage 8_scan_stitch
