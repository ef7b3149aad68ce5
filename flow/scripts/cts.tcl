source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl
set estimates_only 1
source $::env(PROJECT_ROOT)/flow/scripts/timing.tcl
read_stage placed
read_mode func
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_16 [[ord::get_db] findMaster sg13g2_buf_16]
set buffer_8 [[ord::get_db] findMaster sg13g2_buf_8]
set clock_pad [$block findInst pad_core_clk]
set forward_pad [$block findInst pad_fe_clk]
set pad_net [[$clock_pad findITerm p2c] getNet]

# ROOT
# The root stands at the centre of channel B, between the coefficient macros of the west column.
set coefficient_boxes {}
foreach inst [sram_instances] {
  if {[string match *coefficient* [$inst getName]] && [[$inst getBBox] xMin] < [$core xCenter]} {
    lappend coefficient_boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set coefficient_boxes [lsort -integer -index 0 $coefficient_boxes]
if {[llength $coefficient_boxes] != 2} {
  error "expected two coefficient macros in the west column, found [llength $coefficient_boxes]"
}
set root_x [$core xCenter]
set root_y [expr {([lindex $coefficient_boxes 0 1] + [lindex $coefficient_boxes 1 0]) / 2}]
puts [format "clock root at (%.1f, %.1f)" [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# PORT REGISTERS
# Registers that a capture pad feeds, or that drive an output pad, and hang on the pad net directly get
# heads of their own.
proc port_register_insts {pins} {
  set found {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] eq $::pad_net && $inst ni $found} {
      lappend found $inst
    }
  }
  return $found
}
set capture_registers [port_register_insts [get_fanout -from [get_ports {capture_data[*] capture_strobe}] -endpoints_only -flat]]
set output_registers [port_register_insts [output_registers]]
puts "[llength $capture_registers] capture and [llength $output_registers] output registers on the pad net"

# Each capture register moves to the first rows in front of its pad, which shortens the pad's wire.
proc pad_driver_x {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} {
      set box [$inst getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

foreach inst $capture_registers {
  set x [pad_driver_x [$inst findITerm D]]
  if {$x ne ""} {
    $inst setLocation $x [expr {[$core yMin] + round(3.78 * $dbu)}]
  }
}

# SINKS
# The spare flops come off the pad net here and join the finished trees below (SPARE FLOPS). They are released
# while the tree moves their clock pins and held again once it is built.
source $::env(PROJECT_ROOT)/flow/scripts/spares.tcl
set held_spare_flops [spare_flops]
set spare_clock_pins {}
foreach inst $held_spare_flops {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $pad_net} {
    error "spare flop [$inst getName] is not on the core_clk pad net"
  }
  $iterm disconnect
  lappend spare_clock_pins $iterm
}
set clock_heads {registers gates macros capture output}
set sinks [dict create]
foreach head $clock_heads {
  dict set sinks $head {}
}
foreach iterm [$pad_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$inst eq $clock_pad || $inst eq $forward_pad} {
    continue
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend sinks macros $iterm
  } elseif {[string match sg13g2_slgcp* $master] || [string match sg13g2_mux2* $master]} {
    dict lappend sinks gates $iterm
  } elseif {$inst in $capture_registers} {
    dict lappend sinks capture $iterm
  } elseif {$inst in $output_registers} {
    dict lappend sinks output $iterm
  } else {
    dict lappend sinks registers $iterm
  }
}
dict for {head iterms} $sinks {
  puts "$head head: [llength $iterms] clock pins"
}

# TRUNK
# One buf_16 at the pad's core-side pin drives the double-width trunk down the middle column to the root.
set pad_pin [[$clock_pad findITerm p2c] getBBox]
set start_x [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2}]
set start_y [expr {min([$pad_pin yMin], [$core yMax] - 4 * $dbu)}]
set trunk_net [add_buffer $buffer_16 clock_trunk $start_x $start_y $pad_net]
set root_net [add_buffer $buffer_16 clock_root $root_x $root_y $trunk_net]
set trunk_nets [list $pad_net $trunk_net]

# FORWARDED CLOCK
# fe_clk has a double-width route of its own from a buf_16 tap beside the trunk buffer, east along the core's
# north edge and down to its pad at the north end of the east side. Tapped from the trunk in channel B with its
# pad in the middle of the east side, it reached the pad at 1.040 ns (run 011), which held every capture register
# at 3.41 ns or later.
set forward_pin [$forward_pad findITerm c2p]
$forward_pin disconnect
set forward_net [add_buffer $buffer_16 clock_fe_tap [expr {$start_x + round(12 * $dbu)}] $start_y $pad_net]
$forward_pin connect $forward_net
set forward_nets [list $forward_net]

# HEADS
set offsets {registers {-20 0} gates {-20 -8} macros {0 -8} capture {0 8} output {-20 8}}
foreach head $clock_heads {
  lassign [dict get $offsets $head] dx dy
  set net [add_buffer $buffer_16 clock_${head}_head [expr {$root_x + $dx * $dbu}] [expr {$root_y + $dy * $dbu}] $root_net]
  $net rename clock_$head
  foreach iterm [dict get $sinks $head] {
    $iterm disconnect
    $iterm connect $net
  }
}

# OUTPUT LEAVES
# The output registers stand beside their pads on two sides of the core. They are grouped by hand, at most
# eight within 300 um, each group on a buf_8 at its centre.
set output_net [$block findNet clock_output]
set output_groups [group_sinks [dict get $sinks output] [expr {300 * $dbu}] 8]
set leaf_count 0
foreach group $output_groups {
  set x [expr {round([mean [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]])}]
  set y [expr {round([mean [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]])}]
  set leaf [add_buffer $buffer_8 clock_output_leaf_[incr leaf_count] $x $y $output_net]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $leaf
  }
}
puts "output registers: [llength $output_groups] leaves by hand"

# GROUPS OF SINKS
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spread {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centre {iterms} {
  set x [expr {round([mean [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]])}]
  set y [expr {round([mean [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]])}]
  return [list $x $y]
}

# Sinks sorted along the longer side of their box
proc along_longer_side {iterms} {
  lassign [spread $iterms] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [pin_xy $iterm] $axis] $iterm}]
  return [list $axis [lsort -integer -index 0 $keyed]]
}

# Groups of at most size sinks, by cuts across the longer side that keep the groups' counts even
proc groups_by_count {iterms size} {
  set count [llength $iterms]
  if {$count <= $size} {
    return [list $iterms]
  }
  set needed [expr {($count + $size - 1) / $size}]
  set cut [expr {round($count * double($needed / 2) / $needed)}]
  set sorted [lmap pair [lindex [along_longer_side $iterms] 1] {lindex $pair 1}]
  return [concat [groups_by_count [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [groups_by_count [lrange $sorted $cut end] $size]]
}

# Groups no wider than limit: a cut at the widest gap along the longer side where it exceeds a fifth of the
# limit, else at the median
proc groups_by_spread {iterms limit} {
  lassign [spread $iterms] x0 y0 x1 y1
  if {[llength $iterms] < 2 || max($x1 - $x0, $y1 - $y0) <= $limit} {
    return [list $iterms]
  }
  set sorted [lindex [along_longer_side $iterms] 1]
  set cut [expr {[llength $sorted] / 2}]
  set widest 0
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set gap [expr {[lindex $sorted $k 0] - [lindex $sorted [expr {$k - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set at $k
    }
  }
  if {$widest > $limit / 5} {
    set cut $at
  }
  set sorted [lmap pair $sorted {lindex $pair 1}]
  return [concat [groups_by_spread [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [groups_by_spread [lrange $sorted $cut end] $limit]]
}

# CLOCK GATE COPIES
# A clock gate whose sinks spread over more than 0.5 mm gets a copy beside each group of them, on the same
# enable and test enable. In run 011 the status gate clocked registers in the middle of the core and the alarm
# register beside its north pad, 1.83 mm away, which no buffer on that wire brought under the slew limit.
set gate_spread_limit [expr {500 * $dbu}]
set gate_copies 0
set gate_lines {}
foreach iterm [dict get $sinks gates] {
  set gate [$iterm getInst]
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set groups [groups_by_spread $loads $gate_spread_limit]
  lassign [spread $loads] x0 y0 x1 y1
  lappend gate_lines [format "%-52s %5d sinks in %4.0f x %4.0f um, %d copies" [$gate getName] [llength $loads] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {[llength $groups] - 1}]]
  lassign [centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  for {set k 1} {$k < [llength $groups]} {incr k} {
    set copy [place_new_cell [$gate getMaster] [$gate getName]_copy_$k {*}[centre [lindex $groups $k]]]
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set copy_net [odb::dbNet_create $block [$copy getName]_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach load [lindex $groups $k] {
      $load disconnect
      $load connect $copy_net
    }
    incr gate_copies
  }
}
puts "clock gates: $gate_copies copies"
puts [join $gate_lines \n]

# TREES
# Every clock net gets a tree of fanout eight, the kit's limit, built bottom up: the sinks are cut into groups
# of at most eight across the longer side of their box, and further while a leaf group spans more than 150 um
# or a group of buffers more than 500 um. Each group gets a buf_16 at its centre, and the buffers are grouped
# again until the net drives eight loads or fewer. The tree builder's binary tree put seven levels of buf_16
# below the LMS gate (run 011), where eight-way groups need three. A clock gate or test clock mux drives one
# buf_16 beside it, since a gate of drive strength 1 took 0.8 ns into eight buffers in a trial.
proc tree_groups {iterms level} {
  set limit [expr {($level ? 500 : 150) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups {}
  foreach group [groups_by_count $iterms 8] {
    lappend groups {*}[groups_by_spread $group $limit]
  }
  if {[llength $groups] > [llength $iterms] / 2} {
    return [groups_by_count $iterms 8]
  }
  return $groups
}

proc build_tree {net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set base [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
  set driver [[$net getFirstOutput] getInst]
  set added 0
  if {[regexp {^sg13g2_(slgcp|mux2)} [[$driver getMaster] getName]]} {
    lassign [$driver getLocation] x y
    set inst [place_new_cell $master clock_tree_${base}_driver $x $y]
    set below [odb::dbNet_create $block clock_tree_${base}_driver]
    $below setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $below
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $below
    set net $below
    incr added
  }
  set level 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
      break
    }
    set index 0
    foreach group [tree_groups $loads $level] {
      set name clock_tree_${base}_${level}_[incr index]
      set inst [place_new_cell $master $name {*}[centre $group]]
      set group_net [odb::dbNet_create $block $name]
      $group_net setSigType CLOCK
      foreach load $group {
        $load disconnect
        $load connect $group_net
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $group_net
      incr added
    }
    incr level
  }
  return $added
}

# REGISTER GROUPS
# The ungated registers lie all over the core. They are cut into groups no wider than 0.5 mm like the gates'
# sinks, and each group gets a buf_16 at its centre on the registers' head, so that it is balanced as a branch
# of its own. As one tree they spread over 0.45 ns in a trial, behind repeaters of different lengths.
set register_groups [groups_by_spread [lmap iterm [[$block findNet clock_registers] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}] $gate_spread_limit]
set index 0
foreach group $register_groups {
  set name clock_registers_group_[incr index]
  set inst [place_new_cell $buffer_16 $name {*}[centre $group]]
  set group_net [odb::dbNet_create $block $name]
  $group_net setSigType CLOCK
  foreach load $group {
    $load disconnect
    $load connect $group_net
  }
  [$inst findITerm A] connect [$block findNet clock_registers]
  [$inst findITerm X] connect $group_net
}
puts "ungated registers: [llength $register_groups] groups"

set test_mux_insts {}
foreach iterm [[$block findNet clock_gates] getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
    lappend test_mux_insts [$iterm getInst]
  }
}
set tree_nets [lmap head {registers gates macros capture} {$block findNet clock_$head}]
for {set k 1} {$k <= [llength $register_groups]} {incr k} {
  lappend tree_nets [$block findNet clock_registers_group_$k]
}
foreach iterm [[$block findNet clock_gates] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_nets [[gate_output [$iterm getInst]] getNet]
  }
}
set added 0
foreach net $tree_nets {
  incr added [build_tree $net]
}
puts "clock trees: [llength $tree_nets] nets, $added buffers"

# SPARE FLOPS
# Hung on the register head, the 101 spare flops spread the ungated registers over the whole core: 35 register
# groups where there were 12, 26 leaves that clocked spare flops alone, and about 1.5 mW more clock power in
# playback (release 1.2 against run 015). Each spare flop now joins the nearest finished leaf of the ungated
# registers that drives fewer than eight clock pins and lies within spare_free_reach. The others are grouped on
# the register head as before, in groups of spare flops alone. Every spare flop so stays on the free-running
# core_clk, and a metal-only change that uses one makes no new clock connection.
set spare_free_reach [expr {300 * $dbu}]
proc register_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_tree_* $name] || [string match *_driver $name]} {
      continue
    }
    set leaf 1
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_* [[$iterm getInst] getName]]} {
        set leaf 0
      }
    }
    set above $inst
    while {$leaf} {
      set input [[[$above findITerm A] getNet] getFirstOutput]
      if {$input eq "NULL" || [[$input getInst] findITerm A] eq "NULL"} {
        set leaf 0
        break
      }
      set above [$input getInst]
      if {[$above getName] eq "clock_registers_head"} {
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}
proc load_count {inst} {
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
proc nearest_leaf {iterm leaves} {
  lassign [pin_xy $iterm] x y
  set best ""
  foreach leaf $leaves {
    if {[load_count $leaf] >= 8} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  return $best
}
set register_leaves [register_leaves]
set spare_lines {}
set spares_left {}
foreach iterm $spare_clock_pins {
  set choice [nearest_leaf $iterm $register_leaves]
  if {$choice eq "" || [lindex $choice 1] > $spare_free_reach} {
    lappend spares_left $iterm
    continue
  }
  lassign $choice leaf distance
  $iterm connect [[$leaf findITerm X] getNet]
  lappend spare_lines [format "%s on %s, %.0f um" [[$iterm getInst] getName] [$leaf getName] \
    [expr {$distance / double($dbu)}]]
}
set spare_groups [expr {[llength $spares_left] ? [groups_by_spread $spares_left $gate_spread_limit] : {}}]
set index [llength $register_groups]
set added 0
foreach group $spare_groups {
  set name clock_registers_group_[incr index]
  set inst [place_new_cell $buffer_16 $name {*}[centre $group]]
  set group_net [odb::dbNet_create $block $name]
  $group_net setSigType CLOCK
  foreach load $group {
    $load connect $group_net
    lappend spare_lines [format "%s on %s, spare flops alone" [[$load getInst] getName] $name]
  }
  [$inst findITerm A] connect [$block findNet clock_registers]
  [$inst findITerm X] connect $group_net
  incr added [build_tree $group_net]
}
puts "spare flops: [expr {[llength $spare_clock_pins] - [llength $spares_left]}] on register leaves,\
  [llength $spares_left] in [llength $spare_groups] groups of their own ($added tree buffers)"
file mkdir $build/reports
set channel [open $build/reports/spare_clocks.txt w]
puts $channel [join $spare_lines \n]
close $channel

# NON-DEFAULT RULE
create_ndr -name clock_double -width *2 -spacing *2
foreach net [concat $trunk_nets $forward_nets] {
  assign_ndr -ndr clock_double -net [$net getName]
}

# LONG CLOCK WIRES
# Sparse sinks (the SRAMs, the test clock muxes' trees, the port registers along the die's edges) leave loads up
# to 2 mm from their buffer, with input slews of 0.6 to 0.7 ns at typical in a trial. Each load more than 600 um
# from its driver gets a buf_16 halfway, which is repeated until every wire is shorter.
proc repeat_far_loads {net limit} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [pin_xy $driver] driver_x driver_y
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
      continue
    }
    set name clock_repeater_[incr ::repeater_count]
    set inst [place_new_cell [[ord::get_db] findMaster sg13g2_buf_16] $name [expr {($x + $driver_x) / 2}] \
      [expr {($y + $driver_y) / 2}]]
    set below [odb::dbNet_create $block $name]
    $below setSigType CLOCK
    $iterm disconnect
    $iterm connect $below
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $below
    incr added [expr {1 + [repeat_far_loads $below $limit]}]
  }
  return $added
}
set repeater_count 0
set repeated 0
foreach net [clock_driver_nets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    incr repeated [repeat_far_loads $net [expr {600 * $dbu}]]
  }
}
puts "long clock wires: $repeated repeaters"

set split 0
foreach net [clock_driver_nets] {
  incr split [split_clock_fanout $net 8]
}
puts "clock fanout: $split buffers added to keep every clock net at eight loads or fewer"

# SRAM CLOCK PINS
# A buffer whose only load is an SRAM clock pin moves to the first row in front of that pin, where the route stage
# puts the SRAM inputs' diodes. The SRAM abstracts carry no antenna areas, and a repeater 420 um from envelope[2]'s
# A_BIST_CLK left its Metal3 island at a ratio of 416 against 200 through three diode rounds, with the diodes on
# another island (run 021). Beside the pin, the buffer's own diffusion is on the pin's island.
set halo [expr {22 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_(repeater|tree|split)_} [$inst getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $loads 0]
  set macro [[$pin getInst] getBBox]
  set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  if {[[$pin getInst] getOrient] eq "MX"} {
    set y [expr {[$macro yMax] + $halo}]
  } else {
    set y [expr {[$macro yMin] - $halo - 4 * $dbu}]
  }
  set site [expr {round(0.48 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  $inst setLocation [expr {[$core xMin] + round(($x - [$core xMin]) / double($site)) * $site}] \
    [expr {[$core yMin] + round(($y - [$core yMin]) / double($row)) * $row}]
  incr moved
}
puts "SRAM clock pins: $moved buffers moved in front of their pin"
foreach inst $held_spare_flops {
  $inst setDoNotTouch 1
}
puts "spare flops: [llength $held_spare_flops] held again"
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# BUFFER SIZES
# Every buffer was a buf_16, whatever its load. In release 1.3's playback the tree's buf_16 drew 10.7 mW, of which
# their own internal power was more than half; on its final database with sign-off's parasitics and activity,
# leaves of buf_4 instead would have drawn 2.85 mW less (runs/020). The buffers of the trees, the register groups,
# the long-wire repeaters and the fanout splits start at buf_4 and step up to buf_8 and buf_16 while a clock pin
# that they drive sees a slew over clock_slew_target at slow on this placement's estimate. The trunk, the root,
# the fe_clk tap, the heads, the gates' drivers and every buffer below the capture and output heads keep their
# sizes: the port leaves' aims were measured on sign-off's extraction with those buffers (PORT LEAVES).
set clock_slew_target 0.15
proc port_branch {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] in {clock_capture_head clock_output_head}} {
      return 1
    }
    if {[$inst findITerm A] eq "NULL" || [string match *_head [$inst getName]]} {
      return 0
    }
  }
  return 0
}
# A buffer that drives an SRAM clock pin keeps its buf_16 too. The SRAM abstracts carry no antenna areas, and a
# buf_8 repeater left the Metal3 wire to envelope[2]'s A_BIST_CLK at a ratio of 416 against 200 through three diode
# rounds (run 021), where release 1.3's buf_16 passed.
proc drives_macro {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set sized_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_(tree|registers_group|repeater|split)_} $name] && ![string match *_driver $name] && \
      ![port_branch $inst] && ![drives_macro $inst]} {
    lappend sized_buffers $inst
  }
}
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta_pin $iterm]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}
foreach inst $sized_buffers {
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
}
estimate_parasitics -placement
set next_size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
proc load_latency {inst} {
  set latencies {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend latencies [pin_latency $iterm max]
    }
  }
  return [mean $latencies]
}

# A buffer also steps up while its loads see the clock more than sibling_spread later at slow than those of its
# earliest sibling. Balancing evens out branch means only, and buf_4 leaves loaded from 10 to 80 fF spread by
# 0.09 ns at slow and 0.04 ns at fast, about the shift-mode hold margin of release 1.2 (+0.030 ns). At 0.03 ns the
# rule stepped up 343 buffers on run 020's placement and cost 0.5 mW; at 0.06 ns it leaves about 0.025 ns at fast
# to the hold repair.
set sibling_spread 0.06
set sized_nets [dict create]
foreach inst $sized_buffers {
  dict lappend sized_nets [[$inst findITerm A] getNet] $inst
}
for {set pass 0} {$pass < 12} {incr pass} {
  set upsized 0
  foreach inst $sized_buffers {
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_buf_16" && [load_slew $inst] > $clock_slew_target} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
      incr upsized
    }
  }
  if {!$upsized} {
    dict for {net siblings} $sized_nets {
      if {[llength $siblings] < 2} {
        continue
      }
      set latencies [lmap inst $siblings {load_latency $inst}]
      set earliest [tcl::mathfunc::min {*}$latencies]
      foreach inst $siblings latency $latencies {
        set master [[$inst getMaster] getName]
        if {$master ne "sg13g2_buf_16" && $latency - $earliest > $sibling_spread} {
          $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
          incr upsized
        }
      }
    }
  }
  puts "buffer sizes pass $pass: $upsized buffers stepped up"
  if {!$upsized} {
    break
  }
  estimate_parasitics -placement
}
if {$upsized} {
  error "buffer sizes: still stepping up after $pass passes"
}
set over [lmap inst $sized_buffers {expr {[load_slew $inst] > $clock_slew_target ? [$inst getName] : [continue]}}]
puts "buffer sizes: [llength $over] buf_16 over the slew target of $clock_slew_target ns: [lrange $over 0 9]"
set size_counts [dict create]
foreach inst $sized_buffers {
  dict incr size_counts [[$inst getMaster] getName]
}
puts "buffer sizes: [llength $sized_buffers] buffers, [join [lmap {master count} $size_counts {list $count $master}] {, }]"
detailed_placement
estimate_parasitics -placement
report_branches

# BALANCE
# Branches are compared at the slow corner, and one that ends more than the skew target ahead of the latest
# gets a chain of buffers in front of it, which tracks the tree's buffers across corners better than delay cells
# do. The registers' and the SRAMs' heads get their chain at the root, each gate, copy and test clock mux in
# front of its clock pin. A mux's branch is judged by its shift path, with the subtree delay that its own clock
# sees. The SRAMs stay 0.95 ns ahead of the logic. Their read path needs 0.5 to 1.0 ns at 11.428 ns, and at 10 ns
# envelope[3]'s reads missed by 0.009 ns with a lead of 0.75 ns (run 026), where their address and data inputs had
# 4.7 ns to spare.
# The chains are of buf_1: into its own kind it is as slow as a buf_4 (0.14 against 0.17 ns at slow, 0.07
# against 0.09 ns at fast) for a third of the internal power, and release 1.3's 294 chain buffers of buf_4 drew
# 1.2 mW in playback. The port leaves below keep buf_4 chains, as their aims were measured with them.
set chain_buffer sg13g2_buf_1
set chain_delay 0.13
set skew_target 0.12
set sram_lead 0.95

proc test_muxes {} {
  return $::test_mux_insts
}

proc branch_targets {} {
  set block [ord::get_db_block]
  set branches [clock_branches]
  set targets {}
  foreach inst [$block getInsts] {
    if {[string match clock_registers_group_* [$inst getName]]} {
      dict set targets [$inst findITerm A] [mean_latency [sinks_below [[$inst findITerm X] getNet]]]
    }
  }
  dict set targets [[$block findInst clock_macros_head] findITerm A] \
    [expr {[mean_latency [dict get $branches macros]] + $::sram_lead}]
  foreach iterm [dict get $branches gates] {
    set inst [$iterm getInst]
    set below [dict get $branches [$inst getName]]
    if {![llength $below]} {
      continue
    }
    set through [$inst findITerm A0]
    if {$through eq "NULL"} {
      set through $iterm
    }
    dict set targets $iterm [expr {[pin_latency $iterm max] + [mean_latency $below] - [pin_latency $through max]}]
  }
  return $targets
}

# The test clock muxes' shift paths run through the gates' tree and the muxes, so they take no part in
# setting the latest branch, which would otherwise delay every functional register for shift mode alone. Their
# hold in shift is repaired with the scan paths.
for {set pass 0} {$pass < 3} {incr pass} {
  set targets [branch_targets]
  set functional [dict filter $targets script {iterm latency} {expr {[$iterm getInst] ni [test_muxes]}}]
  set latest [tcl::mathfunc::max {*}[dict values $functional]]
  set added 0
  dict for {iterm latency} $targets {
    set count [expr {int(floor(($latest - $skew_target / 2 - $latency) / $chain_delay + 0.5))}]
    if {$latest - $latency > $skew_target / 2 && $count > 0} {
      set name clock_delay_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
      insert_chain $iterm $count ${name}_$pass
      incr added $count
    }
  }
  puts [format "balance pass %d: latest branch %.3f ns, %d chain buffers added" $pass $latest $added]
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# PORT LEAVES
# Both port windows are set from the time at which fe_clk reaches its pad (pad_fe_clk/c2p). The layout is built for
# the 100 MHz grade, where the capture window asks a capture register clocked about 3.7 ns after the core_clk pin,
# beyond the 3.5 ns insertion limit, so the capture leaf goes as late as the limit allows. On sign-off's extraction it
# reads 0.20 to 0.25 ns later than this stage's estimate. Aimed at 2.42 ns (run 024) the stage read 2.446 ns with a
# buf_16 head and sign-off 3.340 to 3.415 ns after the pin; aimed at 2.50 ns (run 027) the trim took a buf_8 head,
# 2.531 ns here, and sign-off read 3.420 to 3.564 ns, over the limit. The aim of 2.45 ns keeps the buf_16 head.
# The output registers aim 1.05 ns after the pad at slow and stay at least 0.41 ns after it at fast, for hold at the
# sample pins (run 027: setup +0.059 ns at slow at 10 ns, hold +0.236 ns at fast).
set capture_after_pad 2.45
set output_after_pad 1.05
set chain_buffer sg13g2_buf_4
for {set pass 0} {$pass < 3} {incr pass} {
  set pad [pin_latency $forward_pin max]
  set branches [clock_branches]
  set added 0
  foreach {head target} [list capture [expr {$pad + $capture_after_pad}] output [expr {$pad + $output_after_pad}]] {
    set latency [mean_latency [dict get $branches $head]]
    set count [expr {int(floor(($target - $latency) / $chain_delay))}]
    puts [format "%s leaf %.3f ns after the fe_clk pad, target %.3f" $head [expr {$latency - $pad}] [expr {$target - $pad}]]
    if {$count > 0} {
      insert_chain [[$block findInst clock_${head}_head] findITerm A] $count clock_delay_${head}_$pass
      incr added $count
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# CAPTURE TRIM
# A chain buffer moves the capture leaf by 0.13 ns, and its window on sign-off's extraction is about 0.09 ns wide
# (run 011). The capture head is sized down from buf_16 to the size that brings the leaf nearest its target.
set capture_head [$block findInst clock_capture_head]
set capture_target [expr {[pin_latency $forward_pin max] + $capture_after_pad}]
set best ""
foreach size {16 8 4 2} {
  $capture_head swapMaster [[ord::get_db] findMaster sg13g2_buf_$size]
  estimate_parasitics -placement
  set error [expr {abs([mean_latency [dict get [clock_branches] capture]] - $capture_target)}]
  puts [format "capture head sg13g2_buf_%d: leaf %.3f ns from its target" $size $error]
  if {$best eq "" || $error < [lindex $best 1]} {
    set best [list $size $error]
  }
}
$capture_head swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $best 0]]
detailed_placement
estimate_parasitics -placement
puts [format "capture head sg13g2_buf_%d, leaf %.3f ns after the fe_clk pad, target %.3f" [lindex $best 0] \
  [expr {[mean_latency [dict get [clock_branches] capture]] - [pin_latency $forward_pin max]}] $capture_after_pad]

# OUTPUT LEAF BALANCE
# The hand-built leaves lie up to 0.56 ns apart, so each leaf whose earliest register is under the floor at
# fast gets a chain of its own, at about 0.05 ns a buffer there.
set fast_floor 0.41
set fast_chain_delay 0.05
for {set pass 0} {$pass < 3} {incr pass} {
  set pad_fast [pin_latency $forward_pin min]
  set added 0
  for {set k 1} {$k <= $leaf_count} {incr k} {
    set leaf [$block findInst clock_output_leaf_$k]
    set loads [lmap iterm [[[$leaf findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set early [tcl::mathfunc::min {*}[lmap iterm $loads {expr {[pin_latency $iterm min] - $pad_fast}}]]
    set count [expr {int(ceil(($fast_floor - $early) / $fast_chain_delay))}]
    puts [format "output leaf %d from %.3f ns after the fe_clk pad at fast, %d chain buffers" $k $early [expr {max($count, 0)}]]
    if {$count > 0} {
      insert_chain [$leaf findITerm A] $count clock_delay_output_leaf_${k}_$pass
      incr added $count
    }
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# TREE REPORT
file mkdir $build/reports
report_branches $build/reports/clock_branches.txt
set tap_pin [[$block findInst clock_fe_tap] findITerm A]
set pad [pin_latency $forward_pin max]
set branches [clock_branches]
set report [open $build/reports/clock_tree.txt w]
set pins {}
foreach name [dict keys $branches] {
  if {$name ne "gates"} {
    lappend pins {*}[dict get $branches $name]
  }
}
set latest [lindex [lsort -real -index 0 [lmap iterm $pins {list [pin_latency $iterm max] $iterm}]] end]
puts $report [format "insertion %.3f ns at slow over %d clock pins, latest %s" [lindex $latest 0] [llength $pins] \
  "[[[lindex $latest 1] getInst] getName]/[[[lindex $latest 1] getMTerm] getName]"]
foreach name {clock_trunk clock_root clock_fe_tap} {
  puts $report [format "%-12s input at %.3f ns" $name [pin_latency [[$block findInst $name] findITerm A] max]]
}
puts $report [format "fe_clk pad input at %.3f ns at slow, %.3f ns at fast" $pad [pin_latency $forward_pin min]]
foreach head {capture output registers macros} {
  set late [lmap iterm [dict get $branches $head] {expr {[pin_latency $iterm max] - $pad}}]
  set early [lmap iterm [dict get $branches $head] {expr {[pin_latency $iterm min] - [pin_latency $forward_pin min]}}]
  puts $report [format "%-9s %4d pins %.3f to %.3f ns after the fe_clk pad at slow, from %.3f ns at fast" $head \
    [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}
set ordinary {}
dict for {name iterms} $branches {
  if {$name ni {gates capture output macros} && [$block findInst $name] ni [test_muxes]} {
    lappend ordinary {*}[lmap iterm $iterms {pin_latency $iterm max}]
  }
}
puts $report [format "ordinary registers %.3f to %.3f ns at slow, skew %.3f ns" [tcl::mathfunc::min {*}$ordinary] \
  [tcl::mathfunc::max {*}$ordinary] [expr {[tcl::mathfunc::max {*}$ordinary] - [tcl::mathfunc::min {*}$ordinary]}]]
puts $report "clock gates and the box of their sinks before copies:"
puts $report [join $gate_lines \n]
close $report
set report [open $build/reports/clock_tree.txt]
puts [read $report]
close $report

# TRUNK HELD
# No repair may split the trunk or the fe_clk route, whose new nets would lose the double rule. Supplies are
# joined first, since global connection skips a cell that is held.
connect_supplies
foreach net [concat $trunk_nets $forward_nets] {
  $net setDoNotTouch 1
  set driver [[$net getFirstOutput] getInst]
  if {![[$driver getMaster] isPad]} {
    $driver setDoNotTouch 1
    $driver setPlacementStatus FIRM
  }
}
[$block findInst clock_root] setPlacementStatus FIRM

# REPAIR
# As at placement, test_mode is released while nets are repaired. Wires over 800 um get repeaters, which
# the paths from the scan-out muxes to the east pad drivers need. Setup and hold are then repaired at both
# corners on the propagated tree, with a small hold margin for the difference to extracted parasitics.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
forward_ports_aside
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
repair_timing -hold -hold_margin 0.03
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
connect_supplies
check_supplies
estimate_parasitics -placement
report_stage cts
write_db $build/cts.odb
