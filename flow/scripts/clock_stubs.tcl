# The detailed router reaches pins at the layer's default width even on nets with a non-default rule, so the
# trunk and the fe_clk route keep single-width Metal2 stubs up to 2 um long (run 011). Each such segment is
# written again in the net's own wire at the rule's width, so that junctions, vias, patches and pin connections
# stay as the router left them.
#
# The pads' p2c pin on Metal2 is 0.29 um wide within a pad that is obstruction elsewhere, and a wide end on the
# pad's edge is a short in the router's own check. A stub into a pin narrower than the rule is therefore
# widened only up to one spacing short of the pin, the spacing that the layer asks of its widest neighbour,
# and keeps the default width from there on.
proc widen_clock_stubs {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}
  set widened 0

  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$rule eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set name [$net getName]

    # DECODE
    # Each path becomes a record of its start and its steps. A path's width is the rule's if a RULE follows
    # its start, else the layer's default.
    set paths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [lindex $opcodes [$decoder next]]
      set id [$decoder getJunctionId]
      switch $op {
        END_DECODE {
          break
        }
        PATH - SHORT - VWIRE - JUNCTION {
          set value [expr {$op eq "PATH" ? "" : [$decoder getJunctionValue]}]
          lappend paths [dict create op $op layer [$decoder getLayer] type [$decoder getWireType] \
            junction $value rule NULL steps {}]
          continue
        }
        RULE {
          set path [lindex $paths end]
          if {[llength [dict get $path steps]] == 0} {
            dict set path rule [$decoder getRule]
            lset paths end $path
          }
          continue
        }
        POINT {
          set step [list POINT $id {*}[$decoder getPoint]]
        }
        POINT_EXT {
          set step [list POINT_EXT $id {*}[$decoder getPoint_ext]]
        }
        VIA {
          set step [list VIA $id [$decoder getVia]]
        }
        TECH_VIA {
          set step [list TECH_VIA $id [$decoder getTechVia]]
        }
        RECT {
          set step [list RECT $id {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
        }
        ITERM {
          set step [list ITERM $id [$decoder getITerm]]
        }
        BTERM {
          set step [list BTERM $id [$decoder getBTerm]]
        }
        default {
          error "clock_stubs: $name: unknown wire opcode $op"
        }
      }
      set path [lindex $paths end]
      dict lappend path steps $step
      lset paths end $path
    }

    # NARROW PINS
    # Pin shapes of the net that a wire at the rule's width would not fit across, and every pin of a pad. A pad is
    # obstruction around its pin, and a stub widened into the fe_clk pad's 3.7 um pin near its edge reached
    # 0.065 um past it, a short in sign-off's routing check (run 013).
    set narrow {}
    foreach iterm [$net getITerms] {
      set pad [[[$iterm getInst] getMaster] isPad]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && ($pad || min([$box dx], [$box dy]) < [$layer_rule getWidth])} {
          lappend narrow [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }

    # FIND THIN SEGMENTS
    # A path is thin where it runs between two different points on a layer whose rule is wider than the
    # width it was drawn with. Each thin path gets a plan: WHOLE to draw it again at the rule's width, or
    # PIECES, runs between two points that are drawn wide or at the default width.
    set plans {}
    set index -1
    foreach path $paths {
      incr index
      set layer [dict get $path layer]
      set layer_rule [$rule getLayerRule $layer]
      set drawn [expr {[dict get $path rule] ne "NULL" ? [[dict get $path rule] getWidth] : [$layer getWidth]}]
      set points {}
      set segments {}
      set after_via 0
      foreach step [dict get $path steps] {
        switch [lindex $step 0] {
          POINT - POINT_EXT {
            if {[llength $points] && [lrange $step 2 3] ne [lrange [lindex $points end] 2 3]} {
              lappend segments [list [lindex $points end] $step $after_via]
            }
            lappend points $step
          }
          VIA - TECH_VIA {
            set after_via 1
          }
        }
      }
      if {![llength $segments] || $layer_rule ne "NULL" && $drawn >= [$layer_rule getWidth]} {
        continue
      }
      if {$layer_rule eq "NULL"} {
        error "clock_stubs: $name: rule [$rule getName] gives no width on [$layer getName]"
      }
      if {[dict get $path rule] ne "NULL"} {
        error "clock_stubs: $name has a [$layer getName] path drawn with a rule only [expr {double($drawn) / $units}] um wide"
      }
      set width [$layer_rule getWidth]
      set spacing [$layer getSpacing [$layer getMaxWidth] $width]
      set plan WHOLE
      set kept 0
      foreach segment $segments {
        lassign $segment first second after_via
        if {$after_via} {
          error "clock_stubs: $name has a thin [$layer getName] segment after a via within one path, which cannot be widened"
        }
        lassign [lrange $first 2 3] x0 y0
        lassign [lrange $second 2 3] x1 y1
        set vertical [expr {$x0 == $x1}]
        set cross [expr {$vertical ? $x0 : $y0}]
        set start [expr {$vertical ? $y0 : $x0}]
        set end [expr {$vertical ? $y1 : $x1}]
        foreach pin $narrow {
          lassign $pin pin_layer px0 py0 px1 py1 pin_name
          if {$pin_layer ne $layer} {
            continue
          }
          lassign [expr {$vertical ? [list $px0 $px1 $py0 $py1] : [list $py0 $py1 $px0 $px1]}] low high from to
          set from [expr {$from - $spacing}]
          set to [expr {$to + $spacing}]
          if {$cross - $drawn / 2 < $low || $cross + $drawn / 2 > $high || max($start, $end) < $from
              || min($start, $end) > $to} {
            continue
          }
          set start_in [expr {$start >= $from && $start <= $to}]
          set end_in [expr {$end >= $from && $end <= $to}]
          if {$start_in && $end_in} {
            set kept 1
            continue
          }
          if {!$start_in && !$end_in} {
            error "clock_stubs: $name: a thin [$layer getName] segment crosses the narrow pin $pin_name, which cannot be widened"
          }
          if {[llength $segments] != 1 || [dict get $path op] ne "PATH" || [llength [dict get $path steps]] != 2} {
            error "clock_stubs: $name: a thin [$layer getName] path with more than one segment runs into the narrow pin $pin_name"
          }
          set edge [expr {$end_in == ($start < $end) ? $from : $to}]
          set point [expr {$vertical ? [list $cross $edge] : [list $edge $cross]}]
          set outside [expr {$end_in ? $first : $second}]
          set inside [expr {$end_in ? $second : $first}]
          set wide [list 1 [lrange $outside 2 4] [concat $point 0]]
          set thin [list 0 [concat $point 0] [lrange $inside 2 4]]
          set plan [list PIECES [expr {$end_in ? [list $wide $thin] : [list $thin $wide]}] $pin_name]
        }
      }
      if {$kept && $plan eq "WHOLE"} {
        if {[llength $segments] > 1} {
          error "clock_stubs: $name: a thin [$layer getName] path lies partly within a narrow pin"
        }
        continue
      }
      dict set plans $index $plan
    }
    if {![dict size $plans]} {
      continue
    }

    # ENCODE
    # Junction ids change as paths gain a rule, so each old id is mapped to the id that the encoder returns.
    set ids {}
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index -1
    foreach path $paths {
      incr index
      set op [dict get $path op]
      set layer [dict get $path layer]
      set type [dict get $path type]
      set layer_rule [dict get $path rule]
      set steps [dict get $path steps]
      set plan [expr {[dict exists $plans $index] ? [dict get $plans $index] : ""}]
      if {[lindex $plan 0] eq "PIECES"} {
        set pieces [lindex $plan 1]
        foreach piece $pieces {
          lassign $piece wide from to
          if {$wide} {
            $encoder newPath $layer $type [$rule getLayerRule $layer]
          } else {
            $encoder newPath $layer $type
          }
          set added {}
          foreach point [list $from $to] {
            lassign $point x y extension
            if {$extension eq ""} {
              lappend added [$encoder addPoint $x $y]
            } else {
              lappend added [$encoder addPoint $x $y $extension]
            }
          }
          if {$piece eq [lindex $pieces 0]} {
            dict set ids [lindex $steps 0 1] [lindex $added 0]
          }
          if {$piece eq [lindex $pieces end]} {
            dict set ids [lindex $steps 1 1] [lindex $added 1]
          }
        }
        continue
      }
      if {$plan eq "WHOLE"} {
        set layer_rule [$rule getLayerRule $layer]
      }
      if {$op ne "PATH"} {
        set old [dict get $path junction]
        if {![dict exists $ids $old]} {
          error "clock_stubs: $name: junction $old is not mapped"
        }
        set junction [dict get $ids $old]
      }
      switch $op {
        PATH {
          if {$layer_rule eq "NULL"} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type $layer_rule
          }
        }
        JUNCTION {
          # The encoder writes the path's first point itself, on the junction.
          set first [lindex $steps 0]
          set steps [lrange $steps 1 end]
          if {[lindex $first 0] eq "POINT_EXT"} {
            if {$layer_rule eq "NULL"} {
              $encoder newPathExt $junction [lindex $first 4] $type
            } else {
              $encoder newPathExt $junction [lindex $first 4] $type $layer_rule
            }
          } elseif {$layer_rule eq "NULL"} {
            $encoder newPath $junction $type
          } else {
            $encoder newPath $junction $type $layer_rule
          }
        }
        SHORT {
          if {$layer_rule eq "NULL"} {
            $encoder newPathShort $junction $layer $type
          } else {
            $encoder newPathShort $junction $layer $type $layer_rule
          }
        }
        VWIRE {
          if {$layer_rule eq "NULL"} {
            $encoder newPathVirtualWire $junction $layer $type
          } else {
            $encoder newPathVirtualWire $junction $layer $type $layer_rule
          }
        }
      }
      foreach step $steps {
        set old [lindex $step 1]
        switch [lindex $step 0] {
          POINT {
            dict set ids $old [$encoder addPoint [lindex $step 2] [lindex $step 3]]
          }
          POINT_EXT {
            dict set ids $old [$encoder addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4]]
          }
          VIA {
            dict set ids $old [$encoder addVia [lindex $step 2]]
          }
          TECH_VIA {
            dict set ids $old [$encoder addTechVia [lindex $step 2]]
          }
          RECT {
            $encoder addRect {*}[lrange $step 2 5]
          }
          ITERM {
            $encoder addITerm [lindex $step 2]
          }
          BTERM {
            $encoder addBTerm [lindex $step 2]
          }
        }
      }
    }
    $encoder end

    # REPORT
    dict for {index plan} $plans {
      set path [lindex $paths $index]
      set layer [dict get $path layer]
      if {[lindex $plan 0] eq "PIECES"} {
        set runs [lmap piece [lindex $plan 1] {expr {[lindex $piece 0] ? [lrange $piece 1 2] : [continue]}}]
        set note ", up to one spacing short of [lindex $plan 2]"
      } else {
        set points [lmap step [dict get $path steps] {expr {[lindex $step 0] in {POINT POINT_EXT} ? [lrange $step 2 3] : [continue]}}]
        set runs [lmap from [lrange $points 0 end-1] to [lrange $points 1 end] {expr {$from ne $to ? [list $from $to] : [continue]}}]
        set note ""
      }
      foreach run $runs {
        lassign $run from to
        puts [format "clock_stubs: %s %s (%.3f, %.3f) to (%.3f, %.3f) widened from %.3f to %.3f um%s" $name \
          [$layer getName] {*}[lmap value [concat [lrange $from 0 1] [lrange $to 0 1]] {expr {double($value) / $units}}] \
          [expr {double([$layer getWidth]) / $units}] [expr {double([[$rule getLayerRule $layer] getWidth]) / $units}] $note]
        incr widened
      }
    }

    # VERIFY
    # The wire is read back as shapes, the way the width checks read it. Only pieces within a narrow pin, grown
    # by the spacing above, may stay below the rule's width.
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || min([$box getDX], [$box getDY]) >= [$layer_rule getWidth]} {
          continue
        }
        set within 0
        set spacing [$layer getSpacing [$layer getMaxWidth] [$layer_rule getWidth]]
        foreach pin $narrow {
          lassign $pin pin_layer px0 py0 px1 py1
          if {$pin_layer eq $layer && [$box xMin] >= $px0 - $spacing && [$box yMin] >= $py0 - $spacing
              && [$box xMax] <= $px1 + $spacing && [$box yMax] <= $py1 + $spacing} {
            set within 1
          }
        }
        if {!$within} {
          error [format "clock_stubs: %s still has a %s segment %.3f um wide at (%.3f, %.3f)" $name \
            [$layer getName] [expr {double(min([$box getDX], [$box getDY])) / $units}] \
            [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
        }
      }
    }
  }
  puts "clock_stubs: $widened segments widened"
  return $widened
}
