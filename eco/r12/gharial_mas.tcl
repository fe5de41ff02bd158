# release 1.2 metal-only change, top
# The change may use M1 to M4 and the vias up to V3. V4 and everything above
# it belong to the base's masks.
set eco_top_level 4
set eco_layers M2-M4
set level_top_layer M7
