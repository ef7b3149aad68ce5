# Routes the touched nets of a metal-only change in a scratch database read from DEF. Every other net is held
# as a special net with its wires as special wires, so that the router cannot move it, and only the touched
# nets' wiring is taken back into the layout.
set work $::env(ECO_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
foreach name [list sg13g2_stdcell sg13g2_io bondpad_70x70 {*}$::env(SRAMS)] {
  read_lef $platform/lef/$name.lef
}
read_def $work/edited.def
set block [ord::get_db_block]

set touched [dict create]
set source [open $work/touched_nets.txt]
foreach line [split [string trim [read $source]] "\n"] {
  dict set touched {*}[regexp -inline -all {\S+} $line]
}
close $source

# HELD NETS
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# Each shape of a wire as text, vias by name and place.
proc wire_shapes {wire} {
  set shapes {}
  odb::dbWirePathItr_begin $::path_itr $wire
  while {[odb::dbWirePathItr_getNextPath $::path_itr $::path]} {
    while {[odb::dbWirePathItr_getNextShape $::path_itr $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      # A via that the router generates can have neither a technology nor a block via behind its shape here,
      # so vias are only counted.
      if {[$shape isVia]} {
        lappend shapes via
      } else {
        lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return $shapes
}

set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $path_itr $wire
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net [$net getName] has pins but no wires, and is not in the edit"
  }
  $net setSpecial
  incr held
}

# The path iterator leaves out the wiring's patch rectangles, which eco_patches.py reads from the DEF.
set patches 0
set source [open $work/patches.txt]
foreach line [split [string trim [read $source]] "\n"] {
  lassign [regexp -inline -all {\S+} $line] name layer x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch of unknown net $name"
  }
  if {[dict exists $touched $name]} {
    continue
  }
  set swire [lindex [$net getSWires] 0]
  if {$swire eq ""} {
    error "patch of $name, which holds no wiring"
  }
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
  incr patches
}
close $source
puts "eco_route: $held nets held with $boxes shapes and $patches patches, [dict size $touched] nets to route"

# ROUTE
# Every mask that a metal fix changes is made again, so the change stays below Metal5, which carries the grid's
# straps over the SRAMs and a few long nets: the touched nets use Metal2 to Metal4 and Via1 to Via3.
# A functional change routes more nets and may use Metal5 too (ECO_TOP_LAYER), with more router iterations
# (ECO_ROUTE_ITERATIONS).
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "Metal4"}]
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 10}]
set_routing_layers -signal Metal2-$top_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
if {$top_layer eq "Metal5"} {
  set_global_routing_layer_adjustment Metal5 0.15
}
global_route -verbose
# A held wire's box already holds the routed wire's end extension, and the router behaves as if it extended the
# box again by half its width. It then marks spacing to held wires that the layout does not have (two on net1366
# beside status clock wires on release 1.2's database, 0.18 um seen where 0.28 um is drawn). Such markers keep
# its later rounds going for an hour, so it stops after ten, and eco_markers.tcl measures every marker again in
# the final database.
detailed_route -output_drc $work/route_drc.rpt -verbose 1 -droute_end_iter $iterations

set antennas [check_antennas -report_file $work/antenna.rpt]
puts "eco_route: $antennas antenna nets among the routed nets"

write_def $work/routed.def

# ROUTED NETS
# Length is counted along the segments, and vias apart.
set out [open $work/routed_nets.txt w]
puts $out "# net kind length_um vias"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "net $name has no wires after routing"
  }
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  set length 0.0
  set vias 0
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      incr vias
    } else {
      lassign $shape layer x1 y1 x2 y2
      set length [expr {$length + (max($x2 - $x1, $y2 - $y1) - min($x2 - $x1, $y2 - $y1)) / 1000.0}]
    }
  }
  puts $out [format "%s %s %.1f %d" $name [dict get $touched $name] $length $vias]
}
close $out
