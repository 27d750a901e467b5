set db_stage [expr {[info exists ::env(TBS_STAGE)] ? $::env(TBS_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$db_stage.odb

# About 2,000 pixels across the die
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 2000.0}] $::env(REPORTS_DIR)/${db_stage}_tbs.png
puts "Picture in $::env(REPORTS_DIR)/${db_stage}_tbs.png"
