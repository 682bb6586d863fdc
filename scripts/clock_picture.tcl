# A small picture of the clock tree's routed nets alone, over the macros and the die outline.
# Usage: CLOCK_PICTURE_DB=<routed .odb> CLOCK_PICTURE_PNG=<output .png> openroad -no_init -exit scripts/clock_picture.tcl
# Every net of signal type CLOCK is drawn; signal, supply and other nets, rows, tracks and standard cells are hidden.
# openroad writes full colour, which klayout reduces to an 8-bit palette to keep the file small.
foreach name {CLOCK_PICTURE_DB CLOCK_PICTURE_PNG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_picture: $name is not set"
  }
}
read_db $::env(CLOCK_PICTURE_DB)
set block [ord::get_db_block]
set clock_nets 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
}
if {$clock_nets == 0 || $wired == 0} {
  error "clock_picture: $clock_nets clock nets, $wired of them routed; nothing to draw"
}
puts "clock_picture: $clock_nets clock nets, $wired routed"
set picture [file normalize $::env(CLOCK_PICTURE_PNG)]
file delete $picture
set options {}
foreach option {Rows/* Tracks/* Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Analog
  Instances/StdCells/* Layers/TopMetal1 Layers/TopMetal2} {
  lappend options -display_option [list $option false]
}
lappend options -display_option [list Nets/Clock true]
save_image -width 600 {*}$options $picture.full.png
set converter [open $picture.py w]
puts $converter "import pya"
puts $converter "image = pya.QImage('$picture.full.png')"
puts $converter "image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save('$picture', 'PNG', 0)"
close $converter
exec klayout -b -r $picture.py
file delete $picture.full.png $picture.py
if {![file exists $picture] || [file size $picture] == 0} {
  error "clock_picture: no picture written to $picture"
}
puts "clock_picture: $picture, [file size $picture] bytes"
