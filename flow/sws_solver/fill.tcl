# sws_solver fill rules

# Shapes to try on each layer, largest first, as {along across} its preferred direction
# in um. Metal fill is kept to 1 to 5 um (MFil.a1, MFil.a2), TopMetal1 fill to 5 to 10 um
# (TM1Fil.a, TM1Fil.a1).
set fill_metal_shapes {
  {5 5} {5 4} {4 4} {5 3} {4 3} {5 2} {3 3} {4 2} {5 1} {3 2} {4 1} {2 2} {3 1} {2 1} {1 1}
}

# Space between fill shapes and space to every other shape on the layer, in um. Fill keeps
# the kit's 0.42 um to metal (MFil.c) and 3 um to TopMetal1 (TM1Fil.c). Metal2 and Metal3
# carry most of the routing, so their fill is packed at the kit's 0.42 um (MFil.b). The
# other metals space it by 1.2 um, which puts 65% in open areas, below MFil.k's 75%.
set fill_layers [dict create \
  Metal1 [list $fill_metal_shapes 1.2 0.42] \
  Metal2 [list $fill_metal_shapes 0.42 0.42] \
  Metal3 [list $fill_metal_shapes 0.42 0.42] \
  Metal4 [list $fill_metal_shapes 1.2 0.42] \
  Metal5 [list $fill_metal_shapes 1.2 0.42] \
  TopMetal1 [list {{10 5}} 3.0 3.0]]
