foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BTE_BUILD)/6_final.odb
set block [ord::get_db_block]

# tap wires
# Repair buffers the long tap outputs from the tap fence to the south pins. The interface ECO revision moves those pins
# beside the fence and removes these buffers, and its frozen placement check lists removed cells by name, so each
# buffer outside the tap fence on a tap output gets a stable name here: tap_wire_, the port, and its place from the pin.
set renamed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match tap_* $port] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set index 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    if {[$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne "tap"} {
      set name tap_wire_[regsub -all {[^A-Za-z0-9]+} $port _]_$index
      if {![$inst rename $name]} {
        error "finish: cannot rename [$inst getName] to $name"
      }
      incr index
      incr renamed
    }
    set net [[$inst findITerm A] getNet]
  }
}
puts "finish: $renamed buffers on the tap outputs outside the tap fence renamed tap_wire_*"
write_db $::env(BTE_BUILD)/6_final.odb
write_def $::env(BTE_BUILD)/6_final.def
write_verilog $::env(BTE_BUILD)/6_final.v

# picture
# Signal wires are hidden, so that macro rows, channels, the corridor, pins and the placement density can be read.
# openroad writes full colour, which klayout then reduces to an 8-bit palette to keep the file small.
set picture $::env(BTE_BUILD)/6_final.png
gui::set_heatmap Placement ShowNumbers 0
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
save_image -width 800 -display_option {Rows/* false} -display_option {Tracks/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option [list "Shape Types/Routing/*" false] -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Instances/StdCells/* false} \
  -display_option [list "Heat Maps/Placement Density" true] $picture.full.png
set converter [open $picture.py w]
puts $converter "import pya"
puts $converter "image = pya.QImage('$picture.full.png')"
puts $converter "image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save('$picture', 'PNG', 0)"
close $converter
exec klayout -b -r $picture.py
file delete $picture.full.png $picture.py
