source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

# NETLIST
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
  read_lef $platform/lef/$ram.lef
}
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef

read_verilog $build/synth/1_2_yosys.v
link_design $::env(DESIGN_NAME)
prepare_design
read_mode func

# ABC's buffers are dropped here and the resizer buffers again from placement on.
remove_buffers

# CELL COUNT
# Counted after ABC's buffers are gone. Clock gates are sequential cells, but not flops.
set logic_cells 0
set logic_area 0.0
set flops 0
set clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    incr clock_gates
  } elseif {[$master isSequential]} {
    incr flops
  }
}
file mkdir $build/reports
set report [open $build/reports/cell_count.txt w]
puts $report "lanes $::env(LANES)"
puts $report "cells $logic_cells"
puts $report "flops $flops"
puts $report "clock_gates $clock_gates"
puts $report "area_um2 [format %.0f $logic_area]"
close $report
puts "synthesized logic: $logic_cells cells ($flops flops, $clock_gates clock gates), [format %.0f $logic_area] um2"

# CORE SIZE
# Scan flops add about 15 um2 to each flop. The tree, timing repair, hold buffers, ties and antenna diodes grew
# the one-lane logic by 31.5% up to detailed routing (run 007), and 33% allows for repair in every mode.
# The core is CORE_WIDTH wide and tall enough for 53% utilization, but never shorter than the side column's
# stack of the macro stage with a 450 um channel B.
set core_width $::env(CORE_WIDTH)
set macro_area 0.0
foreach inst [sram_instances] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set final_logic_area [expr {($logic_area + 15.0 * $flops) * 1.33}]
set core_height [expr {($macro_area + $final_logic_area) / (0.53 * $core_width)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set envelope_height [expr {[[[ord::get_db] findMaster $::env(ENVELOPE_RAM)] getHeight] / double($dbu)}]
set coefficient_height [expr {[[[ord::get_db] findMaster $::env(COEFFICIENT_RAM)] getHeight] / double($dbu)}]
# south strip, two envelope and two coefficient RAMs, channels A and C, top margin and channel B
set stack_height [expr {110.0 + 2 * ($envelope_height + 140.0 + $coefficient_height) + 20.0 + 450.0}]
if {$core_height < $stack_height} {
  set core_height $stack_height
}
set row_height 3.78
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts "core: $core_width x [format %.2f $core_height] um, macros [format %.0f $macro_area] um2, logic at freeze about [format %.0f $final_logic_area] um2"

# DIE
# From the die edge inwards: seal ring and bond pad (140 um), the 180 um pads, then 60 um for the core ring.
set ring_margin [expr {140.0 + 180.0 + 60.0}]
set die_width [expr {$core_width + 2 * $ring_margin}]
set die_height [expr {ceil(($core_height + 2 * $ring_margin) / 10.0) * 10.0}]

# FROZEN OUTLINE
# The outline was derived from the netlist at RTL freeze and no longer moves. The stage prints the outline that
# this netlist would give, and the utilization that it has in the frozen core. A netlist outside the final
# utilization window (53% within half a point) stops the stage, so that a drift is seen and not absorbed.
set frozen_core_height $::env(FROZEN_CORE_HEIGHT)
set frozen_die $::env(FROZEN_DIE)
set frozen_utilization [expr {100.0 * ($macro_area + $final_logic_area) / ($core_width * $frozen_core_height)}]
puts [format "floorplan: this netlist gives a core of %.1f x %.2f um and a die of %.1f x %.1f um at 53%%;\
  the frozen core of %.1f x %.2f um and die of %s um hold it at %.3f%%" $core_width $core_height \
  $die_width $die_height $core_width $frozen_core_height [join $frozen_die { x }] $frozen_utilization]
if {abs($frozen_utilization - 53.0) > 0.5} {
  error "the netlist lies outside the frozen outline's utilization window of 52.5% to 53.5%"
}
set die_width [lindex $frozen_die 0]
set die_height [lindex $frozen_die 1]
set core_height $frozen_core_height
set core_bottom [expr {floor(($die_height - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $ring_margin $core_bottom [expr {$ring_margin + $core_width}] [expr {$core_bottom + $core_height}]]

# TRACKS
# Metal1 to Metal5 on the cells' own pitches, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# PAD RING
# Each side lists its pads in placing order, left to right on north and south, bottom to top on east and west.
# Signal pads are found from their ports and supply pads by their names. Core supply pads marked as ends
# stand at the ends of their side.
proc pad_of_port {port} {
  set net [[ord::get_db_block] findNet $port]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no pad on port $port"
}

proc pads_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isPad] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "no pad matches $pattern"
  }
  return [lsort -dictionary $found]
}

proc bus {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

proc side {entries} {
  set pads {}
  foreach entry $entries {
    lassign $entry kind name
    if {$kind eq "port"} {
      lappend pads [pad_of_port $name]
    } else {
      lappend pads {*}[pads_named $name]
    }
  }
  return $pads
}

set north [list {end *vdd_north0} {end *vss_north0} {port rst_n} {port trigger} {supply *iovdd_north} \
  {port core_clk} {supply *iovss_north} {port pulse_active} {port alarm} {port rf_unblank} \
  {end *vss_north1} {end *vdd_north1}]
# fe_clk stands at the north end of the east pads, with its two I/O supply pads, where its route from the
# core_clk pad is 0.9 mm shorter than from the middle of the side. In a tree-stage trial that brought fe_clk to
# its pad 0.21 ns earlier (0.792 against 1.004 ns at slow), and every capture register may be clocked that much
# earlier.
set east {}
foreach port [bus sample_data 0 7] {
  lappend east [list port $port]
}
lappend east {port sample_strobe}
foreach port [bus sample_data 8 15] {
  lappend east [list port $port]
}
lappend east {supply *iovss_east} {port fe_clk} {supply *iovdd_east}
set south [list {end *vdd_south0} {end *vss_south0}]
foreach port [bus capture_data 0 7] {
  lappend south [list port $port]
}
lappend south {supply *iovdd_south} {port capture_strobe} {supply *iovss_south}
foreach port [bus capture_data 8 15] {
  lappend south [list port $port]
}
lappend south {end *vss_south1} {end *vdd_south1}
set west [list {end *vdd_west0} {end *vss_west0} {port test_mode} {port tck} {port tms} {port tdi} \
  {port tdo} {supply *iovdd_west} {port ring_clk} {supply *iovss_west} {port ring_frame} {port ring_din} \
  {port ring_dout} {end *vss_west1} {end *vdd_west1}]

# The ring's abutted supply pins join the core and I/O nets only if these rules exist before connect_by_abutment.
connect_supplies

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# Signal pads stand together at pad pitch around the logic that they serve: east and west around channel B,
# north around the middle column and south around the core's centre. The two VDD and VSS pairs of a side
# stand at its ends. The centre of channel B follows from the macro stack of the macro stage. On a short die a
# centred cluster can reach past the end pads or into a corner, and it is then moved along its row until it
# lies between them, still at pad pitch.
set pad_pitch 90.0
set row_start 320.0
set channel_b_centre [expr {$core_bottom + ($core_height + 90.0) / 2}]
set core_centre_x [expr {$ring_margin + $core_width / 2}]
set centres [list IO_NORTH $core_centre_x IO_EAST $channel_b_centre IO_SOUTH $core_centre_x IO_WEST $channel_b_centre]
set row_ends [list IO_NORTH $die_width IO_EAST $die_height IO_SOUTH $die_width IO_WEST $die_height]

set ring_pads {}
foreach {row entries} [list IO_NORTH $north IO_EAST $east IO_SOUTH $south IO_WEST $west] {
  set leading {}
  set cluster {}
  set trailing {}
  foreach entry $entries {
    if {[lindex $entry 0] ne "end"} {
      lappend cluster $entry
    } elseif {[llength $cluster]} {
      lappend trailing $entry
    } else {
      lappend leading $entry
    }
  }
  set leading [side $leading]
  set cluster [side $cluster]
  set trailing [side $trailing]
  set row_end [expr {[dict get $row_ends $row] - $row_start}]
  set offset [expr {$row_start + 100.0}]
  foreach pad $leading {
    place_pad -row $row -location $offset $pad
    set offset [expr {$offset + $pad_pitch}]
  }
  set lowest $row_start
  if {[llength $leading]} {
    set lowest [expr {$row_start + 100.0 + $pad_pitch * [llength $leading]}]
  }
  if {[llength $trailing]} {
    set highest [expr {$row_end - 100.0 - $pad_pitch * ([llength $trailing] + [llength $cluster])}]
  } else {
    set last_width [expr {[[[$block findInst [lindex $cluster end]] getMaster] getWidth] / double($dbu)}]
    set highest [expr {$row_end - $pad_pitch * ([llength $cluster] - 1) - $last_width}]
  }
  if {$highest < $lowest} {
    error [format "%s: %d pads do not fit at %.0f um pitch, the first would start between %.1f and %.1f um" \
      $row [llength $cluster] $pad_pitch $lowest $highest]
  }
  set offset [expr {[dict get $centres $row] - $pad_pitch * [llength $cluster] / 2.0}]
  if {$offset < $lowest} {
    set offset $lowest
  } elseif {$offset > $highest} {
    set offset $highest
  }
  foreach pad $cluster {
    place_pad -row $row -location $offset $pad
    set offset [expr {$offset + $pad_pitch}]
  }
  set offset [expr {$row_end - 100.0 - $pad_pitch * [llength $trailing]}]
  foreach pad $trailing {
    place_pad -row $row -location $offset $pad
    set offset [expr {$offset + $pad_pitch}]
  }
  lappend ring_pads {*}$leading {*}$cluster {*}$trailing
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# RING CHECK
# No two pads or bond pads overlap, and every pad lies between the corners of its side.
set die [$block getDieArea]
set inner [expr {round($row_start * $dbu)}]
set ring_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master] && $master ne "bondpad_70x70"} {
    continue
  }
  set box [$inst getBBox]
  set along_x [expr {[$box xMin] >= [$die xMin] + $inner && [$box xMax] <= [$die xMax] - $inner}]
  set along_y [expr {[$box yMin] >= [$die yMin] + $inner && [$box yMax] <= [$die yMax] - $inner}]
  if {[string match sg13g2_IOPad* $master] && !$along_x && !$along_y} {
    error "pad [$inst getName] reaches past the corners of its side"
  }
  foreach {other other_box} $ring_boxes {
    lassign $other_box x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "[$inst getName] overlaps $other"
    }
  }
  lappend ring_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "pad ring: [expr {[llength $ring_boxes] / 2}] pads and bond pads, none overlapping, every pad between the corners"

set pad_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
if {$pad_count != 70 || [llength [lsort -unique $ring_pads]] != 70} {
  error "$pad_count pads in the netlist and [llength [lsort -unique $ring_pads]] in the ring, 70 expected"
}

global_connect
write_db $build/2_floorplan.odb
