# port names of a bus or of single ports, in bit order
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    if {![llength $bits]} {
      error "port_bits: $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Spreads the named ports evenly along one edge of the die, from one
# coordinate to another (um, along the edge), each on a track of the layer.
# The pins are FIXED, so that the placer's own pin placement leaves them.
proc place_edge_pins {edge layer names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]

  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set size [list $width [expr {0.002 / $width}]]
  } else {
    set tracks [$grid getGridY]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set size [list [expr {0.002 / $width}] $width]
  }
  switch $edge {
    north { set fixed [expr {[$die yMax] / double($dbu)}] }
    south { set fixed [expr {[$die yMin] / double($dbu)}] }
    east { set fixed [expr {[$die xMax] / double($dbu)}] }
    west { set fixed [expr {[$die xMin] / double($dbu)}] }
  }

  # tracks are evenly spaced, and names go in rising order along the edge
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set last -1
  set index 0
  foreach name $names {
    set want [expr {($from + $index * $step) * $dbu}]
    set track_index [expr {max(round(($want - $first) / double($pitch)), $last + 1)}]
    if {$track_index >= [llength $tracks]} {
      error "place_edge_pins: no track left on $layer for $name"
    }
    set last $track_index
    set along [expr {[lindex $tracks $track_index] / double($dbu)}]
    if {$edge in {north south}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}
