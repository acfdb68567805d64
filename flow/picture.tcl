# Layout pictures

# Read the layout as DEF, since the layout database is not portable
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source [file join [file dirname [info script]] odb_procs.tcl]
set stem [file rootname $::env(PICTURE_PNG)]
set width 450

proc draw {stem width} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false

  # Draw cells, macros and wires
  save_image -width $width $stem.png

  # Draw the estimated routing congestion over the bare outline
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_heatmap RUDY ShowLegend 1
  gui::set_heatmap RUDY rebuild
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width $width ${stem}_congestion.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

  # Draw the cell density the same way
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $width ${stem}_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # Draw the unused spares in blue, and in red the spares of a base listing
  # that a change has used. Both are dark on the fill cells' grey, and they
  # differ clearly, where the viewer's first two highlights, green and
  # yellow, did not.
  foreach inst [unused_spares] {
    gui::highlight_inst [$inst getName] 7
  }
  if {$::env(PICTURE_SPARES) ne ""} {
    set listing [open $::env(PICTURE_SPARES)]
    while {[gets $listing line] >= 0} {
      set inst [[ord::get_db_block] findInst [lindex $line 0]]
      if {$inst ne "NULL" && ![is_unused_spare $inst] && ![is_spare_tie $inst]} {
        gui::highlight_inst [$inst getName] 4
      }
    }
    close $listing
  }
  save_image -width $width ${stem}_spares.png
}

gui::show "draw $stem $width" false
