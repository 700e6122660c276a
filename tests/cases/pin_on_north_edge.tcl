# The first decision pin of lane 0 is moved to the north edge, as a pin
# script with a wrong side would leave it.
set top [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name {phy_dec[0]} -layer M5 -location [list 20.0 $top] -pin_size {0.024 0.2} -force_to_die_boundary
