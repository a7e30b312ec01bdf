# Fill and final database of svc

source [file join [file dirname [info script]] load.tcl]
read_stage routed

# Fill the empty sites of the rows and join the fill cells to the supplies
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_placement -verbose

# Report the design as it is written
report_design_area
puts "final: [cell_area] um2 of standard cells without taps, fill and decap"
puts "final: [llength [[ord::get_db_block] getInsts]] instances with taps and fill"
puts "final: [check_antennas] antenna violations"

# Write the router's database and DEF before any extraction, then the netlist and the block's abstract
write_stage final
write_verilog $results/final.v
file mkdir $results/views
set abstract $results/views/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract.full

# Give the abstract the L as its footprint. The writer blocks each layer over the whole bounding
# box, notch included, so each of those obstructions becomes the two legs of the L, and the legs
# are given again as OVERLAP rectangles.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_corner [list [expr {$x * $scale}] [expr {$y * $scale}]]
  }
}
if {![info exists notch_corner]} {
  error "final: the die has no notch corner"
}
lassign $notch_corner notch_x notch_y
set width [expr {[$die dx] * $scale}]
set height [expr {[$die dy] * $scale}]
set legs [list [list 0 0 $width $notch_y] [list $notch_x $notch_y $width $height]]
if {[$block getDieAreaPolygon] ne "" && [lsearch -exact [[$block getDieAreaPolygon] getPoints] [list [$die xMin] [$die yMin]]] < 0} {
  set legs [list [list $notch_x 0 $width $notch_y] [list 0 $notch_y $width $height]]
}
set source [open $abstract.full]
set target [open $abstract w]
set in_obs 0
set replaced 0
while {[gets $source line] >= 0} {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line found indent x0 y0 x1 y1]
      && $in_obs && $x0 == 0 && $y0 == 0 && abs($x1 - $width) < 0.001 && abs($y1 - $height) < 0.001} {
    foreach leg $legs {
      puts $target [format "%sRECT %s ;" $indent [join [lmap value $leg {format %.3f $value}]]]
    }
    incr replaced
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    puts $target "    LAYER OVERLAP ;"
    foreach leg $legs {
      puts $target [format "     RECT %s ;" [join [lmap value $leg {format %.3f $value}]]]
    }
    set in_obs 0
  }
  puts $target $line
}
close $source
close $target
file delete $abstract.full
if {$replaced == 0} {
  error "final: the abstract has no die-sized obstruction to split"
}
puts "final: abstract with an L footprint, $replaced layer obstructions split into its two legs"
