# Power grid of svc

source [file join [file dirname [info script]] load.tcl]
read_stage scan
set block [ord::get_db_block]

# Insert taps with the platform's settings
source $platform_dir/tapcell.tcl

# Connect every supply pin, the macros' vccd1 and vssd1 included
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the met4 ring rows of the upright delay macros, which only via4 from met5 can reach
set ring_rows [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $delay_master} {
    continue
  }
  foreach pin {vccd1 vssd1} net {VDD VSS} {
    foreach shape [[$inst findITerm $pin] getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "met4" && [$box dx] > [$box dy]} {
        dict lappend ring_rows $net [list [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach net {VDD VSS} {
  dict set ring_rows $net [lsort -unique -integer -index 0 [dict get $ring_rows $net]]
  if {[llength [dict get $ring_rows $net]] != 2} {
    error "pdn: the delay macros' $net ring rows do not line up: [dict get $ring_rows $net]"
  }
}

# Centre the chip-grid straps on the south ring rows, midway between two straps. With a strap
# every 13.5 um, the north rows, 675.24 um further up, fall within 0.3 um of midway as well.
set core_y [[$block getCoreArea] yMin]
set south_row [expr {([lindex [dict get $ring_rows VSS] 0 0] + [lindex [dict get $ring_rows VDD] 0 1]) / 2000.0}]
set met5_offset [expr {fmod($south_row - $core_y / 1000.0 - $met5_pitch / 4.0, $met5_pitch)}]

# Standard-cell grid: met1 rails, met4 straps, met5 straps to the block's edges
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary

# Lay a met5 strap over the centre of each ring row, across the whole block.
# Each pair is one stripe set of both nets, VSS outermost; stripe sets restricted by -nets were dropped by the grid builder.
set vss_rows [dict get $ring_rows VSS]
set vdd_rows [dict get $ring_rows VDD]
set south [expr {([lindex $vss_rows 0 0] + [lindex $vss_rows 0 1] - 2 * $core_y) / 2000.0}]
set north [expr {([lindex $vdd_rows 1 0] + [lindex $vdd_rows 1 1] - 2 * $core_y) / 2000.0}]
set ring_spacing [expr {([lindex $vdd_rows 0 0] + [lindex $vdd_rows 0 1] - [lindex $vss_rows 0 0] - [lindex $vss_rows 0 1]) / 2000.0 - $met5_width}]
set single [expr {2.0 * [[$block getDieArea] dy] / 1000.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $ring_spacing -pitch $single -offset $south \
  -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $ring_spacing -pitch $single -offset $north \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each macro's ring to the met5 straps over it
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $delay_master $coef_master] \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bring the met5 straps over the east leg out to the notch's edge. The grid builder stops them one
# strap width short of a polygon edge, and the chip grid meets them there.
set outline [[$block getDieAreaPolygon] getPoints]
set vertical_edges {}
foreach start $outline end [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign $start x1 y1
  lassign $end x2 y2
  if {$x1 == $x2} {
    lappend vertical_edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5" || [$sbox getDX] < [$sbox getDY]} {
        continue
      }
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach edge $vertical_edges {
        lassign $edge x low high
        if {$y > $low && $y < $high && [$sbox xMin] > $x && [$sbox xMin] - $x <= [dbu $met5_width]} {
          odb::dbSBox_create $swire [$sbox getTechLayer] $x [$sbox yMin] [expr {[$sbox xMin] + [dbu $met5_width]}] [$sbox yMax] STRIPE
        }
      }
    }
  }
}

# Write the feed points: both ends of every met5 strap that meet an edge of the L
proc at_edge {x y edges} {
  foreach edge $edges {
    lassign $edge edge_x low high
    if {$x == $edge_x && $y > $low && $y < $high} {
      return 1
    }
  }
  return 0
}
set sources [open $results/power_sources.toml w]
puts $sources "# Feed points where the chip grid's met5 straps meet the block, written by flow/pdn.tcl"
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5" || [$sbox getDX] < [$sbox getDY]} {
        continue
      }
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2000.0}]
      foreach x [list [$sbox xMin] [$sbox xMax]] inward {1.0 -1.0} {
        if {[at_edge $x [expr {[$sbox yMin] + [$sbox getDY] / 2}] $vertical_edges]} {
          lappend points [format {["met5", %.3f, %.3f]} [expr {$x / 1000.0 + $inward}] $y]
        }
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join [lsort -unique $points] ",\n  "],\n\]"
  puts "pdn: [llength $points] feed points on $net"
}
close $sources

write_stage pdn
