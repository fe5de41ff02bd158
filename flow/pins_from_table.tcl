# Every signal pin where a committed pin table puts it, so that a rebuilt layout
# keeps the pins that chip integration was given. The table gives each pin's
# center, its width along the edge and its depth into the die. Ports that match
# a pattern in added may be missing from the table; those that are, are returned
# for the caller to place. Table rows of the ports named in removed are passed
# over, and any other row without a port stops the floorplan.
proc place_pins_from_table {table {added {}} {removed {}}} {
  set block [ord::get_db_block]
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
    if {$name in $removed} {
      if {[$block findBTerm $name] ne "NULL"} {
        error "$table: $name is listed as removed but the design has it"
      }
      continue
    }
    set size [expr {$edge in {north south notch_south} ? "$width $depth" : "$depth $width"}]
    place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size $size
    lappend placed $name
  }
  close $file

  # a port that the table leaves out would be placed by no one
  set missing {}
  set left {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND} || $name in $placed} {
      continue
    }
    set match 0
    foreach pattern $added {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {$match} {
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
