# The pins are the chip's contract: every signal port keeps the layer, place and size that the
# pin plan gives, which holds the pins of release 1.1. The plan was first placed by the pin
# placer, groups in order along the spine's west and east ends (floorplan document, "Pins").
source $flow_dir/pin_plan.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  if {[llength [$bterm getBPins]] != 1 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place in the pin plan: [lrange $unplaced 0 9]"
}
