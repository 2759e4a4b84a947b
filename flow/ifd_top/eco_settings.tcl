# ifd_top settings of the ECO alone

# Rounds
# The first round starts from the global route stage, repairs on new global routes and
# routes the whole top. The second repairs on the extraction of those routes and routes
# again only the nets that it changed.
set eco_rounds 2
set eco_route_whole [expr {$round == 1}]

# Hold margin
# On run t27's extracted routes 44 endpoints missed hold and 405 had less than the flow's
# margin of 8 ps. The ECO's repair buffered all of them, and three BUFx2 that it strung 40 um
# apart on eng7_credit, whose credit registers had 0.9 to 1.8 ps of hold slack, took the
# path from +38.2 to -298.5 ps of setup. Sign-off's hold check already carries the 8 ps of
# uncertainty, and the ECO times every net that it keeps on extracted parasitics, so it
# repairs only the endpoints that miss.
set hold_margin 0

# South margin
# On the global routes of run t27, 251 of the bus's 1,536 leg wires left their M6 row in a
# channel, ran along the margin under the slices on M2 and climbed back in the next
# channel, with up to 880 ps of slew at the far repeater. Over a slice M6 is the only
# horizontal layer, and the router's congestion cost there outweighed a detour of up to
# 110 um. Taking four fifths of M2 and M4 in the margin out of the global router's count
# left 80 legs with less than 50 um on M6, and no overflow.
# It acts only on nets without wires. In t27's ECO, which kept the wires up to its global
# route, it moved no leg. With every signal wire dropped first, a global route of t27's
# routes left 77 legs short of M6, and no overflow.
set block [ord::get_db_block]
set margin_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [expr {double([[$inst getBBox] yMin]) / [$block getDbUnitsPerMicron]}]
    if {$margin_top eq "" || $bottom < $margin_top} {
      set margin_top $bottom
    }
  }
}
set die_right [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
foreach layer {M2 M4} {
  set_global_routing_region_adjustment [list 0 0 $die_right $margin_top] -layer $layer -adjustment 0.8
}
utl::info FLW 100 "M2 and M4 below $margin_top um held at a fifth of their capacity"
