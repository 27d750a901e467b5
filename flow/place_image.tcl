read_db $::env(RESULTS_DIR)/3_place.odb

# About 2,000 pixels across the die
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 2000.0}] $::env(REPORTS_DIR)/3_tbs_place.png
puts "Picture in $::env(REPORTS_DIR)/3_tbs_place.png"
