# Pin faults the check must catch

# Move ray_valid by one track of its layer
set bpin [lindex [[$block findBTerm ray_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set grid [lindex [$block findTrackGrid $layer] 0]
if {[$layer getDirection] eq "VERTICAL"} {
  set tracks [$grid getGridX]
  set step [list [expr {[lindex $tracks 1] - [lindex $tracks 0]}] 0]
} else {
  set tracks [$grid getGridY]
  set step [list 0 [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm ray_valid]]
odb::dbBox_create $bpin $layer [expr {[lindex $shape 0] + [lindex $step 0]}] [expr {[lindex $shape 1] + [lindex $step 1]}] \
  [expr {[lindex $shape 2] + [lindex $step 0]}] [expr {[lindex $shape 3] + [lindex $step 1]}]
$bpin setPlacementStatus FIRM
puts "check: moved ray_valid by ($step) on [$layer getName]"

# Put chg_valid on the layer above, in the same place
set bpin [lindex [[$block findBTerm chg_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm chg_valid]]
odb::dbBox_create $bpin $above {*}$shape
$bpin setPlacementStatus FIRM
puts "check: put chg_valid on [$above getName] instead of [$layer getName]"
