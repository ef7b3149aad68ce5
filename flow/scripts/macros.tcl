source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
read_stage 2_floorplan

# COLUMNS
# Three columns of macros with their pins facing the logic channels. Offsets are in um from the core's lower
# left corner, and macro sizes come from their LEF masters. From the bottom of each side column: the south
# strip (110 um), an envelope RAM (MX), channel C (140 um), a 64x64 (MX), channel B, a 64x64 (R0), channel A
# (140 um), an envelope RAM (R0) and a 20 um margin to the core edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set envelope_master [[ord::get_db] findMaster $::env(ENVELOPE_RAM)]
set coefficient_master [[ord::get_db] findMaster $::env(COEFFICIENT_RAM)]
set capture_master [[ord::get_db] findMaster $::env(CAPTURE_RAM)]
set ram_width [expr {[$envelope_master getWidth] / double($dbu)}]
set envelope_height [expr {[$envelope_master getHeight] / double($dbu)}]
set coefficient_height [expr {[$coefficient_master getHeight] / double($dbu)}]
set capture_width [expr {[$capture_master getWidth] / double($dbu)}]
set capture_height [expr {[$capture_master getHeight] / double($dbu)}]
set south_strip 110.0
set side_channel 140.0
set edge_margin 20.0

set west_x $edge_margin
set east_x [expr {$core_width - $edge_margin - $ram_width}]
set middle_x [expr {($core_width - $capture_width) / 2}]

set lower_envelope_y $south_strip
set lower_coefficient_y [expr {$lower_envelope_y + $envelope_height + $side_channel}]
set upper_envelope_y [expr {$core_height - $edge_margin - $envelope_height}]
set upper_coefficient_y [expr {$upper_envelope_y - $side_channel - $coefficient_height}]
set channel_b [expr {$upper_coefficient_y - $lower_coefficient_y - $coefficient_height}]
puts "channel B: [format %.1f $channel_b] um"
if {$channel_b < 400.0} {
  error "channel B is only [format %.1f $channel_b] um"
}

# The capture macros stand at both ends of the middle column with their pins facing each other across the open
# logic. Stacked over a 140 um channel, they left a pocket that its 500 nets could leave only down the 78 um
# gaps beside the side columns, and its wires ran up to four times their placed length (run 006). The north
# strip above capture_ram0 holds the status output and trigger registers beside their pads.
set north_strip 80.0
set lower_capture_y $south_strip
set upper_capture_y [expr {$core_height - $north_strip - $capture_height}]

# role index -> column x, y and orientation
set plan [dict create \
  envelope0 [list $west_x $upper_envelope_y R0] \
  envelope1 [list $east_x $upper_envelope_y R0] \
  envelope2 [list $west_x $lower_envelope_y MX] \
  envelope3 [list $east_x $lower_envelope_y MX] \
  coefficient0 [list $west_x $upper_coefficient_y R0] \
  coefficient1 [list $east_x $upper_coefficient_y R0] \
  coefficient2 [list $west_x $lower_coefficient_y MX] \
  coefficient3 [list $east_x $lower_coefficient_y MX] \
  capture0 [list $middle_x $upper_capture_y R0] \
  capture1 [list $middle_x $lower_capture_y MX]]

# INSTANCES
# Each SRAM is found by its master and by the memory kind in its instance name; within a kind the
# instance names sort in RAM index order.
set kinds [list envelope $::env(ENVELOPE_RAM) 4 coefficient $::env(COEFFICIENT_RAM) 4 capture $::env(CAPTURE_RAM) 2]
set site_width 0.48
set row_height 3.78
foreach {kind master count} $kinds {
  set names {}
  foreach inst [sram_instances] {
    if {[[$inst getMaster] getName] eq $master && [string match "*${kind}*" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != $count} {
    error "found [llength $names] $kind SRAMs ($master), $count expected"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [dict get $plan $kind$index] x y orientation
    set x [expr {$core_left + round($x / $site_width) * $site_width}]
    set y [expr {$core_bottom + round($y / $row_height) * $row_height}]
    set name [lindex $names $index]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "$kind$index: $name at ($x, $y) $orientation"
  }
}

# HALOS
# Rows within 20 um of a macro are removed, so no cell is placed in its halo.
cut_rows -halo_width_x 20 -halo_width_y 20

# CHANNEL MOUTHS
# Soft blockages keep global placement from filling the open ends of channels A and C and of the capture
# channel, where their wires leave.
proc mouth {x y_bottom y_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round(($x - 30.0) * $dbu)}] [expr {round($y_bottom * $dbu)}] \
    [expr {round(($x + 30.0) * $dbu)}] [expr {round($y_top * $dbu)}]]
  $blockage setSoft
}

proc instance_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set stacks {}
foreach inst [sram_instances] {
  lassign [instance_box [$inst getName]] x0 y0 x1 y1
  dict lappend stacks [format %.0f $x0] [list $y0 $y1 $x0 $x1]
}
set mouths 0
dict for {column boxes} $stacks {
  set boxes [lsort -real -index 0 $boxes]
  for {set k 1} {$k < [llength $boxes]} {incr k} {
    lassign [lindex $boxes [expr {$k - 1}]] below_y0 below_y1 x0 x1
    lassign [lindex $boxes $k] above_y0
    if {$above_y0 - $below_y1 > 200.0} {
      continue
    }
    if {$x0 > [expr {$core_left + 100.0}]} {
      mouth $x0 $below_y1 $above_y0
      incr mouths
    }
    if {$x1 < [expr {$core_left + $core_width - 100.0}]} {
      mouth $x1 $below_y1 $above_y0
      incr mouths
    }
  }
}
puts "$mouths channel mouths blocked"

check_macros
write_db $build/3_macros.odb
