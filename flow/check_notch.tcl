# the top's LEF as a chip's placer sees it, in the notch and over the L
set platform $::env(PLATFORM_DIR)
set top_lef $::env(TOP_LEF)
set work $::env(CHECK_DIR)
set layer_name [expr {[info exists ::env(OVERLAP_LAYER)] ? $::env(OVERLAP_LAYER) : "OVERLAP"}]
set site_name asap7sc7p5t
file mkdir $work

# die outline, in the DEF's units
set def [open $::env(TOP_DEF)]
set units 0
set points {}
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[string match "DIEAREA *" $line]} {
    foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line] {
      lappend points [list $x $y]
    }
    break
  }
}
close $def
if {!$units || [llength $points] != 6} {
  puts "FAIL check_notch: $::env(TOP_DEF) gives no L-shaped DIEAREA with its units"
  exit 1
}

# the notch spans the outline's inner corner and the bounding box's missing corner
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set inner {}
foreach point $points {
  lassign $point x y
  if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
    lappend inner $point
  }
}
set missing {}
foreach corner [list [list $x_low $y_low] [list $x_low $y_high] [list $x_high $y_low] [list $x_high $y_high]] {
  if {$corner ni $points} {
    lappend missing $corner
  }
}
if {[llength $inner] != 1 || [llength $missing] != 1} {
  puts "FAIL check_notch: the DIEAREA of $::env(TOP_DEF) is not an L"
  exit 1
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $missing 0] corner_x corner_y
set notch [list [expr {min($inner_x, $corner_x) - $x_low}] [expr {min($inner_y, $corner_y) - $y_low}] \
  [expr {max($inner_x, $corner_x) - $x_low}] [expr {max($inner_y, $corner_y) - $y_low}]]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set notch_width [expr {($notch_x1 - $notch_x0) / double($units)}]
set notch_height [expr {($notch_y1 - $notch_y0) / double($units)}]
puts "notch: [lmap value $notch {expr {$value / double($units)}}] um, $notch_width x $notch_height um"

set handle [open $top_lef]
regexp -line {^MACRO (\S+)} [read $handle] -> design
close $handle

# The kit's technology LEF has its OVERLAP layer commented out, and the LEF reader
# then drops the footprint with a warning, so a copy with the layer is read.
set kit_tech $platform/lef/asap7_tech_1x_201209.lef
set handle [open $kit_tech]
set text [read $handle]
close $handle
set tech $kit_tech
if {![regexp -line "^LAYER $layer_name\\s*$" $text]} {
  set tech $work/tech_[string tolower $layer_name].lef
  set first [lindex [regexp -line -indices -inline {^LAYER } $text] 0 0]
  set handle [open $tech w]
  puts -nonewline $handle [string range $text 0 [expr {$first - 1}]]
  puts $handle "LAYER $layer_name\n  TYPE OVERLAP ;\nEND $layer_name\n"
  puts -nonewline $handle [string range $text $first end]
  close $handle
  puts "$kit_tech has no layer $layer_name, read $tech instead"
}

# test block of the notch's size, a standard-cell class so that check_placement tests it
set handle [open $work/notch_probe.lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $handle "MACRO notch_probe\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $notch_width BY $notch_height ;"
puts $handle "  SYMMETRY X Y ;\n  SITE $site_name ;\nEND notch_probe\n\nEND LIBRARY"
close $handle

set handle [open $work/notch_chip.v w]
puts $handle "module notch_chip ();\n  $design u_top ();\n  notch_probe u_probe ();\nendmodule"
close $handle

read_lef $tech
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $top_lef
read_lef $work/notch_probe.lef
read_verilog $work/notch_chip.v
link_design notch_chip

set db [ord::get_db]
set footprint 0
foreach obstruction [[$db findMaster $design] getObstructions] {
  if {[[$obstruction getTechLayer] getType] eq "OVERLAP"} {
    incr footprint
  }
}
puts "$top_lef: $footprint obstructions of $design on a layer of type OVERLAP"

# from here on in database units
set dbu [[$db getTech] getDbUnitsPerMicron]
if {$dbu % $units} {
  puts "FAIL check_notch: $dbu database units a micron are no multiple of the DEF's $units"
  exit 1
}
set scale [expr {$dbu / $units}]
lassign [lmap value $notch {expr {$value * $scale}}] notch_x0 notch_y0 notch_x1 notch_y1
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
if {$notch_x0 % $site_width || $notch_x1 % $site_width || $notch_y0 % $row_height || $notch_y1 % $row_height} {
  puts "FAIL check_notch: the notch is not on the rows and sites of $site_name"
  exit 1
}

# chip die with a margin of 200 sites and 40 rows
set margin_x [expr {200 * $site_width}]
set margin_y [expr {40 * $row_height}]
set chip_x [expr {(($x_high - $x_low) * $scale + 2 * $margin_x) / double($dbu)}]
set chip_y [expr {(($y_high - $y_low) * $scale + 2 * $margin_y) / double($dbu)}]
initialize_floorplan -die_area [list 0 0 $chip_x $chip_y] -core_area [list 0 0 $chip_x $chip_y] -site $site_name
set block [ord::get_db_block]
set top [$block findInst u_top]
$top setLocation $margin_x $margin_y
$top setPlacementStatus FIRM
set top_box [$top getBBox]
set top_box [list [$top_box xMin] [$top_box yMin] [$top_box xMax] [$top_box yMax]]
set probe [$block findInst u_probe]

# check_placement keeps its markers until the next check that fails, so they are
# cleared before each check and read back by category
proc placement_failures {block} {
  set category [$block findMarkerCategory DPL]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  if {[catch {check_placement -verbose} message] && ![string match "*DPL-0033*" $message]} {
    return [dict create error [list $message]]
  }
  set failures {}
  set category [$block findMarkerCategory DPL]
  if {$category ne "NULL"} {
    foreach group [$category getMarkerCategories] {
      set boxes {}
      foreach marker [$group getMarkers] {
        set box [$marker getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      dict set failures [$group getName] $boxes
    }
  }
  return $failures
}

# inside the notch: no overlap expected
set failed 0
set probe_x [expr {$margin_x + $notch_x0}]
set probe_y [expr {$margin_y + $notch_y0}]
$probe setLocation $probe_x $probe_y
$probe setPlacementStatus PLACED
puts "case notch: test block at ([expr {$probe_x / double($dbu)}], [expr {$probe_y / double($dbu)}]) um"
dict for {name boxes} [placement_failures $block] {
  if {$name eq "error"} {
    puts "FAIL notch: [lindex $boxes 0]"
    set failed 1
  } elseif {$name eq "Padding_failures" && $boxes eq [list $top_box]} {
    # The padding check scans the top's bounding box rather than its OVERLAP
    # rectangles, so it reports the top whenever a cell stands in the notch.
    puts "note notch: the padding check of check_placement reports u_top, as it tests the bounding box"
  } else {
    puts "FAIL notch: check_placement reports $name ([llength $boxes])"
    set failed 1
  }
}

# over the L, half a block west and then half a block south: an overlap expected
set shift_x [expr {($notch_x1 - $notch_x0) / $site_width / 2 * $site_width}]
set shift_y [expr {($notch_y1 - $notch_y0) / $row_height / 2 * $row_height}]
foreach {case x y} [list west [expr {$probe_x - $shift_x}] $probe_y south $probe_x [expr {$probe_y - $shift_y}]] {
  $probe setLocation $x $y
  puts "case $case: test block at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
  set failures [placement_failures $block]
  if {[dict exists $failures error]} {
    puts "FAIL $case: [lindex [dict get $failures error] 0]"
    set failed 1
  } elseif {![dict exists $failures Overlap_failures]} {
    puts "FAIL $case: check_placement reports no overlap of the test block with u_top"
    set failed 1
  }
}

if {$failed} {
  puts "FAIL check_notch $top_lef"
  exit 1
}
puts "PASS check_notch $top_lef: the notch is free and the L is occupied"
