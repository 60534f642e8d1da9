# READ-BACK OF THE HAND-OFF LIBERTY VIEWS
# Runs in OpenSTA. Reads each corner's timing view of the block, as a
# library of its own, and lists its pins and timing arcs. Every view must
# hold the block's cell with timing arcs, and all views the same pins.
# Writes the pin names (bits, one a line) to VIEW_PINS, for the layout
# read-back to compare with the abstract.
#
# Environment: VIEW_LIBS (corner=file pairs), VIEW_PINS.

set design skopelos_ed
set reference {}
foreach pair $::env(VIEW_LIBS) {
  lassign [split $pair =] corner file
  read_liberty $file
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {$cell eq ""} {
    error "no cell $design in library ${design}_$corner of $file"
  }
  set bits {}
  set buses 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
      incr buses
    } else {
      lappend bits [get_name $pin]
    }
  }
  set bits [lsort -dictionary $bits]
  set arcs [llength [$cell timing_arc_sets]]
  if {![llength $bits] || !$arcs} {
    error "the $corner view has [llength $bits] pins and $arcs timing arc sets"
  }
  puts "liberty $corner: cell $design, [llength $bits] pins in bits, $buses buses, $arcs timing arc sets"
  if {$reference eq ""} {
    set reference $bits
    set reference_corner $corner
  } elseif {$bits ne $reference} {
    error "the $corner view's pins differ from the $reference_corner view's"
  }
}
set handle [open $::env(VIEW_PINS) w]
puts $handle [join $reference "\n"]
close $handle
