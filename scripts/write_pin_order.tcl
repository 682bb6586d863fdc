# Writes the pin order files of both revisions from the pins of a floorplan database.
#   openroad -exit -no_init scripts/write_pin_order.tcl   with PIN_ODB (default build/bte/2_floorplan.odb)
# doc/pins_base.csv lists every signal pin as the floorplan placed it. doc/pins_eco.csv keeps those rows except the tap
# bus, whose rows it takes from its own previous version (the north half of the east edge, chosen for the late change),
# and numbers each edge's order again. The layout check then holds each revision's final layout to its file.
source scripts/check_pin_order.tcl

set odb [expr {[info exists ::env(PIN_ODB)] ? $::env(PIN_ODB) : "build/bte/2_floorplan.odb"}]
read_db $odb
set block [ord::get_db_block]

proc write_pins {path pins} {
  set rows {}
  foreach edge {west north east south} {
    set entries {}
    dict for {name row} $pins {
      if {[lindex $row 0] eq $edge} {
        lappend entries [list [lindex $row 2] $name [lindex $row 1]]
      }
    }
    set order 0
    foreach entry [lsort -real -index 0 $entries] {
      lassign $entry position name layer
      incr order
      lappend rows [format "%s,%s,%s,%.2f,%d" $name $edge $layer $position $order]
    }
  }
  set file [open $path w]
  puts $file "pin,edge,layer,position_um,order"
  puts $file [join $rows \n]
  close $file
  # read back, which also checks the order column
  read_pin_order $path
  puts "write_pin_order: [llength $rows] pins in $path"
}

set base [dict create]
dict for {name row} [layout_pins $block] {
  lassign $row edge layer position
  if {$edge eq "none"} {
    error "write_pin_order: $name is not one shape on the die boundary ($layer)"
  }
  dict set base $name [list $edge $layer $position]
}

set eco [dict create]
set old_eco [read_pin_order doc/pins_eco.csv]
dict for {name row} $base {
  if {![string match tap_* $name]} {
    dict set eco $name $row
  }
}
dict for {name row} $old_eco {
  if {[string match tap_* $name]} {
    if {![dict exists $base $name]} {
      error "write_pin_order: doc/pins_eco.csv lists $name, which the layout does not have"
    }
    dict set eco $name [lrange $row 0 2]
  }
}
if {[dict size $eco] != [dict size $base]} {
  error "write_pin_order: [dict size $eco] pins for the revision against [dict size $base] in the layout"
}

write_pins doc/pins_base.csv $base
write_pins doc/pins_eco.csv $eco
