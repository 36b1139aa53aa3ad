# moves one pin of a database into the notch; the views stage must then stop
read_db $::env(DB)
set block [ord::get_db_block]
lassign [[odb::dbStringProperty_find $block flow_notch] getValue] left bottom right top
set term [$block findBTerm flt_valid]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
set x [expr {($left + $right) / 2}]
set y [expr {($bottom + $top) / 2}]
odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $height}]
$pin setPlacementStatus PLACED
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
