# Every signal pin where a committed pin table puts it, so that a rebuilt layout
# keeps the pins that chip integration was given. The table gives each pin's
# center, its width along the edge and its depth into the die. Ports named in
# added may be missing from the table; those that are, are returned for the
# caller to place.
proc place_pins_from_table {table {added {}}} {
  set file [open $table]
  set section ""
  set placed {}
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} {
      set section [expr {$line eq "" ? "" : $section}]
      continue
    }
    if {$line in {summary "signal pins" "supply pins"}} {
      set section $line
      continue
    }
    if {$section ne "signal pins" || [lindex $line 0] eq "interface"} {
      continue
    }
    if {[llength $line] != 9} {
      error "$table: unread pin line '$line'"
    }
    lassign $line group name edge order layer x y width depth
    set size [expr {$edge in {north south notch_south} ? "$width $depth" : "$depth $width"}]
    place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size $size
    lappend placed $name
  }
  close $file

  # a port that the table leaves out would be placed by no one
  set missing {}
  set left {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in $placed} {
      continue
    }
    if {$name in $added} {
      lappend left $name
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "$table places no pin for [llength $missing] ports, such as [lindex $missing 0]"
  }
  puts "pins: [llength $placed] from $table, [llength $left] left to place"
  return $left
}
