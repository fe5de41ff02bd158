source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# repair adds no SLVT cell, so synthesis alone sets their share, unless a grade's
# settings give the repairs SLVT as well
if {[info exists repair_slvt] && $repair_slvt} {
  set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* SDF* ICG* DFFHQx4*}
} else {
  set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
}
