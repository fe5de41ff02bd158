set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}

# one corner a session, the slow one unless a view of another corner is written;
# the repairs behind the clock tree load the slow and the fast corner together
set corners [string toupper $::env(CORNER)]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner [string tolower $name]] : {}}]
  foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_2*.lib*]] 0]
    }
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
  foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_liberty {*}$scene $platform/lib/NLDM/$macro.lib
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty {*}$scene [string map [list _ss.lib _[string tolower $name].lib] $lib]
  }
}
