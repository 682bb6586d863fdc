foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BTE_BUILD)/6_final.odb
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
