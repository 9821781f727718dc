# Outline, macros and pins of two layouts and of their LEF views

# Status 1 is a difference found, status 2 a comparison that could not run.
proc cannot_run {message} {
  puts "FAIL cannot run: $message"
  exit 2
}

set usage "usage: PTE_OUTLINE_BASE_DB=a.odb PTE_OUTLINE_FINAL_DB=b.odb PTE_OUTLINE_BASE_LEF=a.lef\
  PTE_OUTLINE_FINAL_LEF=b.lef \[PTE_CASE=case.tcl|case.awk\] openroad -no_init -exit scripts/compare_outline.tcl"
foreach name {PTE_OUTLINE_BASE_DB PTE_OUTLINE_FINAL_DB PTE_OUTLINE_BASE_LEF PTE_OUTLINE_FINAL_LEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts $usage
    cannot_run "$name is not set"
  }
  if { ![file isfile $::env($name)] || ![file readable $::env($name)] } {
    cannot_run "$name names no readable file ($::env($name))"
  }
}
set case [expr {[info exists ::env(PTE_CASE)] ? $::env(PTE_CASE) : ""}]
if { $case ne "" && (![file readable $case] || [file extension $case] ni {.tcl .awk}) } {
  cannot_run "PTE_CASE $case is no readable .tcl or .awk file"
}

# Microns as written in LEF, without trailing zeros
proc um {value {units 1}} {
  set text [format %.4f [expr {double($value) / $units}]]
  regsub {\.?0+$} $text "" text
  return [expr {$text eq "-0" ? "0" : $text}]
}

# A polygon without repeated or collinear points, counter-clockwise from its lowest left corner
proc outline_polygon {polygon units} {
  set vector [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [list [[$vector get $i] getX] [[$vector get $i] getY]]
    if { $point ne [lindex $points end] } {
      lappend points $point
    }
  }
  if { [llength $points] > 1 && [lindex $points 0] eq [lindex $points end] } {
    set points [lrange $points 0 end-1]
  }
  set changed 1
  while { $changed && [llength $points] > 3 } {
    set changed 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points [expr {($i + $count - 1) % $count}]] x0 y0
      lassign [lindex $points $i] x1 y1
      lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
      if { ($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1) == 0 } {
        set points [lreplace $points $i $i]
        set changed 1
        break
      }
    }
  }
  set area 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
  }
  if { $area < 0 } {
    set points [lreverse $points]
  }
  set start 0
  for {set i 1} {$i < $count} {incr i} {
    if { [lindex $points $i 0] < [lindex $points $start 0]
         || ([lindex $points $i 0] == [lindex $points $start 0] && [lindex $points $i 1] < [lindex $points $start 1]) } {
      set start $i
    }
  }
  set points [concat [lrange $points $start end] [lrange $points 0 [expr {$start - 1}]]]
  set text {}
  foreach point $points {
    lappend text "([um [lindex $point 0] $units] [um [lindex $point 1] $units])"
  }
  return [join $text " "]
}

proc box_text {box units} {
  return "[um [$box xMin] $units] [um [$box yMin] $units] [um [$box xMax] $units] [um [$box yMax] $units]"
}

# Everything of one database that the two revisions must share
proc layout_outline {path case} {
  set db [odb::dbDatabase_create]
  if { [catch {odb::read_db $db $path} message] } {
    cannot_run "cannot read $path: $message"
  }
  set chip [$db getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    cannot_run "$path holds no block"
  }
  set block [$chip getBlock]
  set units [$block getDbUnitsPerMicron]

  # A case under tests/cases/outline/ damages this block
  if { $case ne "" } {
    source $case
  }

  set layout [dict create top [$block getName]]
  dict set layout die [outline_polygon [$block getDieAreaPolygon] $units]
  dict set layout die_box [box_text [$block getDieArea] $units]
  dict set layout core [outline_polygon [$block getCoreAreaPolygon] $units]
  dict set layout core_box [box_text [$block getCoreArea] $units]

  # Placement blockages and block obstructions, the notch's among them
  set blockages {}
  foreach blockage [$block getBlockages] {
    if { [$blockage getInstance] eq "NULL" } {
      lappend blockages [format "(%s) soft %d density %g system %d" [box_text [$blockage getBBox] $units] \
        [$blockage isSoft] [$blockage getMaxDensity] [$blockage isSystemReserved]]
    }
  }
  dict set layout blockage [lsort $blockages]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    if { [$obstruction getInstance] eq "NULL" } {
      set box [$obstruction getBBox]
      lappend obstructions [format "%s (%s) system %d" [[$box getTechLayer] getName] [box_text $box $units] \
        [$obstruction isSystemReserved]]
    }
  }
  dict set layout obstruction [lsort $obstructions]

  set macros [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lassign [$inst getLocation] x y
      dict set macros [$inst getName] \
        "[[$inst getMaster] getName] at ([um $x $units] [um $y $units]) [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
  dict set layout macros $macros

  # Pins by name: direction, use, and every shape with its layer
  set pins [dict create]
  set shape_count 0
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes "$layer ([box_text $box $units])"
        incr shape_count
      }
    }
    dict set pins [$bterm getName] [dict create direction [$bterm getIoType] use [$bterm getSigType] \
      shapes [lsort $shapes]]
  }
  if { [dict size $pins] == 0 || $shape_count == 0 } {
    cannot_run "no pins or pin shapes found in $path"
  }
  dict set layout pins $pins

  odb::dbDatabase_destroy $db
  return $layout
}

# Size, obstructions and pins of the one macro of a LEF file
proc lef_view {path case} {
  set channel [expr {$case ne "" ? [open "|awk -f $case $path" r] : [open $path r]}]
  set lines [split [read $channel] "\n"]
  if { [catch {close $channel} message] } {
    cannot_run "cannot read $path through $case: $message"
  }
  set view [dict create macro "" size "" origin "" obstructions {} pins [dict create]]
  set macro_count 0
  set section ""
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
    set keyword [lindex $words 0]
    if { $keyword eq "" || [string match #* $keyword] } {
      continue
    }
    set where "$path line $number"

    if { $section eq "pin" } {
      switch -- $keyword {
        DIRECTION - USE - SHAPE {
          if { [llength $words] < 3 || [lindex $words end] ne ";" } {
            cannot_run "$where, pin $pin: cannot parse '[string trim $line]'"
          }
          dict set view pins $pin [string tolower $keyword] [join [lrange $words 1 end-1]]
        }
        PORT - CLASS {
          set layer ""
        }
        LAYER {
          set layer [lindex $words 1]
        }
        RECT {
          set values [lrange $words 1 end]
          if { [lindex $values 0] eq "MASK" } {
            set values [lrange $values 2 end]
          }
          if { $layer eq "" || [llength $values] != 5 || [lindex $values 4] ne ";"
               || [catch {set box [lmap value [lrange $values 0 3] {um $value}]}] } {
            cannot_run "$where, pin $pin: cannot parse '[string trim $line]'"
          }
          dict set view pins $pin shapes [concat [dict get $view pins $pin shapes] [list "$layer ($box)"]]
        }
        END {
          if { [llength $words] == 1 } {
            set layer ""
          } elseif { [lindex $words 1] eq $pin } {
            set section macro
            dict set view pins $pin shapes [lsort [dict get $view pins $pin shapes]]
          } else {
            cannot_run "$where, pin $pin: unexpected '[string trim $line]'"
          }
        }
        default {
          cannot_run "$where, pin $pin: cannot parse '[string trim $line]'"
        }
      }
      continue
    }

    if { $section eq "obs" } {
      switch -- $keyword {
        LAYER {
          set layer [lindex $words 1]
        }
        RECT {
          dict lappend view obstructions "$layer ([lmap value [lrange $words 1 4] {um $value}])"
        }
        END {
          set section macro
        }
      }
      continue
    }

    if { $section eq "macro" } {
      switch -- $keyword {
        SIZE {
          if { [llength $words] != 5 || [lindex $words 2] ne "BY" || [catch {
                 dict set view size "[um [lindex $words 1]] by [um [lindex $words 3]]"}] } {
            cannot_run "$where: cannot parse '[string trim $line]'"
          }
        }
        ORIGIN {
          dict set view origin [lrange $words 1 2]
        }
        PIN {
          set pin [lindex $words 1]
          if { [dict exists $view pins $pin] } {
            cannot_run "$where: pin $pin given twice"
          }
          dict set view pins $pin [dict create direction "" use "" shape "" shapes {}]
          set section pin
        }
        OBS {
          set section obs
          set layer ""
        }
        END {
          if { [lindex $words 1] eq [dict get $view macro] } {
            set section ""
          }
        }
      }
      continue
    }

    if { $keyword eq "MACRO" } {
      dict set view macro [lindex $words 1]
      incr macro_count
      set section macro
    }
  }
  if { $macro_count != 1 || $section ne "" } {
    cannot_run "$path holds $macro_count macros or ends inside one, wanted exactly one"
  }
  if { [dict get $view size] eq "" || [dict size [dict get $view pins]] == 0 } {
    cannot_run "$path gives no SIZE or no pins"
  }
  dict set view obstructions [lsort [dict get $view obstructions]]
  return $view
}

set differences {}
proc differ {message} {
  lappend ::differences $message
  puts "FAIL $message"
}

# Items present on one side only
proc compare_sets {label base final} {
  foreach item $base {
    if { $item ni $final } {
      differ "$label $item only in base"
    }
  }
  foreach item $final {
    if { $item ni $base } {
      differ "$label $item only in final"
    }
  }
}

proc compare_pins {label base final} {
  dict for {name pin} $base {
    if { ![dict exists $final $name] } {
      differ "$label pin $name only in base"
      continue
    }
    set other [dict get $final $name]
    foreach field {direction use shape} {
      if { [dict exists $pin $field] && [dict get $pin $field] ne [dict get $other $field] } {
        differ "$label pin $name $field [dict get $pin $field] in base, [dict get $other $field] in final"
      }
    }
    set base_layers [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape 0}]]
    set final_layers [lsort -unique [lmap shape [dict get $other shapes] {lindex $shape 0}]]
    if { $base_layers ne $final_layers } {
      differ "$label pin $name layer [join $base_layers ,] in base, [join $final_layers ,] in final"
    } elseif { [dict get $pin shapes] ne [dict get $other shapes] } {
      differ "$label pin $name shape moved: [join [dict get $pin shapes] ", "] in base,\
        [join [dict get $other shapes] ", "] in final"
    }
  }
  foreach name [dict keys $final] {
    if { ![dict exists $base $name] } {
      differ "$label pin $name only in final"
    }
  }
}

# An error in Tcl would end openroad with status 1, which reads as a difference, so it is
# caught and reported as a comparison that could not run.
if { [catch {
  # A .tcl case damages the final database, an .awk case the final LEF text
  set database_case [expr {[file extension $case] eq ".tcl" ? $case : ""}]
  set lef_case [expr {[file extension $case] eq ".awk" ? $case : ""}]

  # Databases, one loaded at a time
  set base [layout_outline $::env(PTE_OUTLINE_BASE_DB) ""]
  set final [layout_outline $::env(PTE_OUTLINE_FINAL_DB) $database_case]
  if { [dict get $base top] ne [dict get $final top] } {
    puts "NOTE top module [dict get $base top] in base, [dict get $final top] in final"
  }
  foreach {field label} {die "die polygon" die_box "die box" core "core polygon" core_box "core box"} {
    if { [dict get $base $field] ne [dict get $final $field] } {
      differ "database $label [dict get $base $field] in base, [dict get $final $field] in final"
    }
  }
  compare_sets "database blockage" [dict get $base blockage] [dict get $final blockage]
  compare_sets "database obstruction" [dict get $base obstruction] [dict get $final obstruction]
  set base_macros [dict get $base macros]
  set final_macros [dict get $final macros]
  foreach name [lsort -unique [concat [dict keys $base_macros] [dict keys $final_macros]]] {
    set base_place [expr {[dict exists $base_macros $name] ? [dict get $base_macros $name] : "absent"}]
    set final_place [expr {[dict exists $final_macros $name] ? [dict get $final_macros $name] : "absent"}]
    if { $base_place ne $final_place } {
      differ "database macro $name $base_place in base, $final_place in final"
    }
  }
  compare_pins database [dict get $base pins] [dict get $final pins]
  set database_differences [llength $differences]

  # LEF views
  set base_lef [lef_view $::env(PTE_OUTLINE_BASE_LEF) ""]
  set final_lef [lef_view $::env(PTE_OUTLINE_FINAL_LEF) $lef_case]
  if { [dict get $base_lef macro] ne [dict get $final_lef macro] } {
    puts "NOTE LEF macro [dict get $base_lef macro] in base, [dict get $final_lef macro] in final"
  }
  foreach field {size origin} {
    if { [dict get $base_lef $field] ne [dict get $final_lef $field] } {
      differ "lef $field [dict get $base_lef $field] in base, [dict get $final_lef $field] in final"
    }
  }
  compare_sets "lef obstruction" [dict get $base_lef obstructions] [dict get $final_lef obstructions]
  compare_pins lef [dict get $base_lef pins] [dict get $final_lef pins]
  set lef_differences [expr {[llength $differences] - $database_differences}]

  # Summary
  set compared [format "die and core, %d blockages, %d obstructions, %d macros, %d pins in the databases;\
    size, %d obstructions and %d pins in the LEF views" \
    [llength [dict get $base blockage]] [llength [dict get $base obstruction]] [dict size $base_macros] \
    [dict size [dict get $base pins]] [llength [dict get $base_lef obstructions]] [dict size [dict get $base_lef pins]]]
  if { [llength $differences] > 0 } {
    puts "FAIL outline comparison found differences, $database_differences in the databases and $lef_differences in the LEF views ($compared)"
    exit 1
  }
  puts "PASS outline comparison: no difference ($compared)"
} message] } {
  cannot_run $message
}
