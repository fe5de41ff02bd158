source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# repair adds no SLVT cell, so synthesis alone sets their share
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
