# Run as: openroad -no_init -exit flow/picture.tcl with DB and PNG set, under QT_QPA_PLATFORM=offscreen.
read_db $::env(DB)

# Cells, macros and pins only: the supply grid and the rails would hide the placement. A routed
# level shows its signal layers from M2 up, without the supply nets.
set hidden {}
set wires [info exists ::env(WIRES)]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {$wires && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} continue
  lappend hidden [list "Layers/[$layer getName]" false]
}
if {$wires} {
  lappend hidden [list "Nets/Power" false] [list "Nets/Ground" false]
}

# About 800 pixels across the longer side.
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set options {}
foreach option $hidden {
  lappend options -display_option $option
}
save_image -resolution [expr {$longer / 800.0}] {*}$options $::env(PNG)
