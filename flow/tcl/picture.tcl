# Writes a small picture of a database for the run records and the README.
# Environment: DB (database), PNG (output), WIDTH (pixels across the die).
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set width_um [expr {double([[$block getDieArea] dx]) / $dbu}]

save_image -resolution [expr {$width_um / $::env(WIDTH)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $::env(PNG)
