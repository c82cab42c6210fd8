# Routing layers that a net's regular wiring touches, vias counted on both their layers.
proc wire_layers {wire} {
  set layers {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        dict set layers [[$via getBottomLayer] getName] 1
        dict set layers [[$via getTopLayer] getName] 1
      } else {
        dict set layers [[odb::dbWirePathShape_layer_get $path_shape] getName] 1
      }
    }
  }
  lsort [dict keys $layers]
}

proc held_layers_touched {wire} {
  set touched {}
  foreach layer [wire_layers $wire] {
    if {$layer in $::env(ECO_HELD_LAYERS)} { lappend touched $layer }
  }
  return $touched
}
