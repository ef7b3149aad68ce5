# Applies a functional patch (flow/scripts/eco_patch.py) to a base's final database: new cells and registers are
# added and placed into free sites near their nets, changed roots move to their new nets, dead cells go, and every
# base cell stays where it is. The touched nets lose their wires for the scratch route (eco_route.tcl).
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $::env(PROJECT_ROOT)/flow/scripts/backend.tcl
set work $::env(ECO_WORK)
set patch $::env(ECO_PATCH)
file mkdir $work
read_db $::env(ECO_BASE_DB)
prepare_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NAMES
# The patch writes Verilog names, and the database escapes the brackets of an escaped identifier.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  return $net
}

# PATCH
set cells {}
set registers {}
set new_nets {}
set connections {}
set rewires {}
set removals {}
set serves [dict create]
set source [open $patch]
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -inline -all {\S+} $line]
  set kind [lindex $fields 0]
  switch $kind {
    cell - register {
      if {[llength $fields] < 3} {
        error "$patch:$number: a $kind line needs a name and a master"
      }
      lappend [expr {$kind eq "cell" ? "cells" : "registers"}] [lrange $fields 1 2]
      dict set serves [db_name [lindex $fields 1]] [lrange $fields 4 end]
    }
    net {
      lappend new_nets [lindex $fields 1]
    }
    connect - rewire {
      if {[llength $fields] != 4 || ![regexp {^(new|base):(.+)$} [lindex $fields 3] -> side net_name]} {
        error "$patch:$number: a $kind line needs INSTANCE PIN new:NET or base:NET"
      }
      lappend [expr {$kind eq "connect" ? "connections" : "rewires"}] [list {*}[lrange $fields 1 2] $side $net_name $number]
    }
    remove {
      lappend removals [lindex $fields 1]
    }
    default {
      error "$patch:$number: unknown kind '$kind'"
    }
  }
}
close $source
if {![llength $cells] && ![llength $registers] && ![llength $rewires]} {
  error "$patch holds no change"
}

# Every cell that the base has, to tell new from old later, and what the base holds dont_touch.
set base_insts [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    lappend held [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held [list net [$net getName]]
  }
}

proc is_new {inst} {
  return [expr {![dict exists $::base_insts [$inst getName]]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEW CELLS
# Registers become their scan twins here, as in the scan stage, and are stitched once they are placed.
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set new_insts {}
set new_registers {}
foreach entry [concat $cells $registers] {
  lassign $entry name master_name
  if {$entry in $registers} {
    if {![dict exists $twins $master_name]} {
      error "register $name: $master_name has no scan twin"
    }
    set master_name [dict get $twins $master_name]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $name: no master $master_name"
  }
  if {[find_inst $name] ne "NULL"} {
    error "cell $name exists in the base already"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_insts $inst
  if {$entry in $registers} {
    lappend new_registers $inst
  }
}
set new_nets_created [dict create]
foreach name $new_nets {
  if {[find_net $name] ne "NULL"} {
    error "net $name exists in the base already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set new_nets_created [$net getName] 1
}

# CONNECTIONS
# A touched base net is routed again whole. Tie and spare nets are dont_touch, which odb enforces on connections,
# and the patch never uses them.
set touched [dict create]
proc patch_net {side net_name number} {
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "$::patch:$number: no net $net_name"
  }
  if {$side eq "base" && ($net_name in $::new_nets || [$net isDoNotTouch] || [$net isSpecial])} {
    error "$::patch:$number: base net $net_name is new, dont_touch or special"
  }
  return $net
}

foreach entry $connections {
  lassign $entry name pin side net_name number
  set inst [find_inst $name]
  if {$inst eq "NULL" || ![is_new $inst]} {
    error "$patch:$number: $name is not a new cell of the patch"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$patch:$number: $name has no pin $pin"
  }
  set net [patch_net $side $net_name $number]
  $iterm connect $net
  dict set touched [$net getName] [expr {$side eq "new" ? "new" : "gained"}]
}

set rewired {}
foreach entry $rewires {
  lassign $entry name pin side net_name number
  set inst [find_inst $name]
  if {$inst eq "NULL" || [is_new $inst]} {
    error "$patch:$number: $name is not a base cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$patch:$number: $name has no pin $pin"
  }
  set net [patch_net $side $net_name $number]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {![dict exists $touched [$old getName]]} {
      dict set touched [$old getName] lost
    }
  }
  $iterm connect $net
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] [expr {$side eq "new" ? "new" : "gained"}]
  }
  lappend rewired "$name/$pin: [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# DEAD CELLS
# A removed cell's output nets must be left with no load but antenna diodes, which go with it; its input nets lose
# a load and are routed again.
set removed {}
set dead_nets {}
foreach name $removals {
  set inst [find_inst $name]
  if {$inst eq "NULL" || [is_new $inst]} {
    error "remove $name: not a base cell"
  }
  if {[string match spare_* $name] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    error "remove $name: spares, macros and pads stay"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend dead_nets [$net getName]
    } elseif {![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] lost
    }
  }
  odb::dbInst_destroy $inst
  lappend removed "$name cell"
}
foreach name [lsort -unique $dead_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] ne "sg13g2_antennanp"} {
      error "remove: net $name of a removed cell still reaches [$load getName]"
    }
    lappend removed "[$load getName] diode"
    odb::dbInst_destroy $load
  }
  if {[llength [$net getBTerms]]} {
    error "remove: net $name of a removed cell reaches a port"
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}

# Every new net has exactly one driver and a load, and no touched net is left without a driver.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      }
    }
  }
  if {$drivers != 1} {
    error "net $name has $drivers drivers after the patch"
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "new cell [$inst getName] has its pin [[$iterm getMTerm] getName] open"
    }
  }
}
puts "eco_logic: [llength $cells] cells, [llength $registers] registers, [llength $new_nets] new nets,\
  [llength $rewires] roots rewired, [llength $removed] cells removed"

# PLACEMENT
# Each new cell starts at the mean of the cells on its nets, found again as its new neighbours get places, and
# detailed placement then takes it to the nearest free site. Fill comes out first, and every base cell is locked.
proc neighbour_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ([is_new $neighbour] && ![dict exists $placed $neighbour])} {
        continue
      }
      set box [$neighbour getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : {}}]
}

set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set core [$block getCoreArea]
set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set centre [neighbour_centre $inst $placed]
    if {![llength $centre]} {
      continue
    }
    lassign $centre x y
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site)) * $site}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row)) * $row}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    error "new cell [$inst getName] has no placed neighbour"
  }
}

proc lock_base {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc place_new {} {
  remove_fillers
  set locked [lock_base]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new

# ISOLATION BUFFERS
# A base net that the patch reads gains the wire to its new loads, and on a weak driver that slows the base's own
# paths (run t3: the ring address tree's nor2_1 took 0.045 pF more and a path from core_addr[2] lost 1.4 ns). Where
# the new loads lie more than ISOLATION_UM from the driver, one new buffer beside the driver takes them over, so
# the base net gains one short branch. Clock, reset and scan pins stay on their nets.
set isolation_um 15.0
set isolated {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $new_nets_created [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_new [$driver getInst]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_new [$iterm getInst]] &&
        [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  lassign [location [$driver getInst]] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [location [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set distance [expr {(abs($sum_x / [llength $loads] - $driver_x) + abs($sum_y / [llength $loads] - $driver_y)) / $dbu}]
  if {$distance <= $isolation_um} {
    continue
  }
  set name "eco_isolation_[llength $isolated]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set site_x [expr {[$core xMin] + round(($driver_x - [$core xMin]) / double($site)) * $site}]
  set site_y [expr {[$core yMin] + round(($driver_y - [$core yMin]) / double($row)) * $row}]
  $buffer setLocation $site_x $site_y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType SIGNAL
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  lappend new_insts $buffer
  dict set touched [$output getName] new
  lappend isolated [format "%s on %s, %d loads, %.1f um from the driver" $name [$net getName] [llength $loads] $distance]
}
puts "eco_logic: [llength $isolated] isolation buffers"
if {[llength $isolated]} {
  place_new
}

# SCAN STITCHING
# Each new register goes into the chain that passes nearest among the shortest ones, between two ordinary
# registers of that chain, so the chains stay within one register of each other. The base's chain order is read
# from its report and written again with the new registers.
set chains {}
set source [open $::env(ECO_BASE_CHAINS)]
foreach line [split [string trim [read $source]] "\n"] {
  lassign [regexp -inline -all {\S+} $line] chain name
  dict lappend chains $chain $name
}
close $source

set stitched {}
foreach inst $new_registers {
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]]
  lassign [location $inst] x y
  set best ""
  foreach chain [lsort [dict keys $chains]] {
    set members [dict get $chains $chain]
    if {[llength $members] > $shortest} {
      continue
    }
    # Never next to the chain's head, its late capture registers or its early output registers at the end.
    for {set index 1} {$index < [llength $members] - 1} {incr index} {
      set member [$block findInst [lindex $members $index]]
      set next [$block findInst [lindex $members [expr {$index + 1}]]]
      if {$member eq "NULL" || $next eq "NULL"} {
        error "scan chain $chain: [lindex $members $index] is not in the database"
      }
      set next_name [$next getName]
      if {[string match u_core.capture_word* [$member getName]] || [string match u_core.capture_word* $next_name] ||
          [string match u_core.u_serializer.* $next_name]} {
        continue
      }
      lassign [location $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "scan: no place in a chain for [$inst getName]"
  }
  lassign $best distance chain index
  set members [dict get $chains $chain]
  set next [$block findInst [lindex $members [expr {$index + 1}]]]
  set scan_in [$next findITerm SCD]
  set from [$scan_in getNet]
  $scan_in disconnect
  # The new register's scan input hangs on a delay cell of its own, so that hold repair, which holds every base
  # net, can still size it or add to it (derivative's dev run: -0.259 ns of hold at fast on a new register's SCD,
  # which hung on its predecessor's base net).
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "eco_scan_delay_[llength $stitched]"]
  lassign [$inst getLocation] register_x register_y
  $delay setLocation $register_x $register_y
  $delay setPlacementStatus PLACED
  lappend new_insts $delay
  set delayed [odb::dbNet_create $block "eco_scan_delay_[llength $stitched]_net"]
  $delayed setSigType SIGNAL
  [$delay findITerm A] connect $from
  [$delay findITerm X] connect $delayed
  [$inst findITerm SCD] connect $delayed
  dict set touched [$delayed getName] new
  set output [$inst findITerm Q]
  set net [$output getNet]
  $scan_in connect $net
  foreach name [list [$from getName] [$net getName]] {
    if {![dict exists $touched $name]} {
      dict set touched $name gained
    }
  }
  dict set chains $chain [linsert $members [expr {$index + 1}] [$inst getName]]
  lappend stitched [format "%s chain %s after %s, %.1f um" [$inst getName] $chain [lindex $members $index] \
    [expr {$distance / double($::dbu)}]]
}
place_new
set out [open $work/scan_chains.txt w]
foreach chain [lsort [dict keys $chains]] {
  foreach name [dict get $chains $chain] {
    puts $out "$chain $name"
  }
}
close $out
puts "scan: [llength $stitched] registers stitched, chain lengths\
  [lmap chain [lsort [dict keys $chains]] {llength [dict get $chains $chain]}]"

# SCAN ENABLE
# A new register's SCE joins the net of the nearest base register that has one.
foreach inst $new_registers {
  set scan_enable [$inst findITerm SCE]
  if {[$scan_enable getNet] ne "NULL"} {
    continue
  }
  lassign [location $inst] x y
  set best ""
  foreach other [$block getInsts] {
    if {[is_new $other] || ![string match sg13g2_sdf* [[$other getMaster] getName]] ||
        [string match spare_* [$other getName]]} {
      continue
    }
    set net [[$other findITerm SCE] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    lassign [location $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $scan_enable connect [lindex $best 1]
  dict set touched [[lindex $best 1] getName] gained
}

# CLOCK LEAVES
# A new register joins the nearest leaf of its clock that has room under Liberty's fanout limit of 8. The leaves
# of a clock are the nets that drive register clock pins from a buffer below the same branch head as the patch's
# net (clock_registers, clock_gates ... below clock_root), or below the same gate or mux.
proc clock_root {net} {
  set below [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[$inst getName] eq "clock_root"} {
      return $below
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set below [$net getName]
    set net [[$inst findITerm A] getNet]
  }
  error "clock_root: no root above [$net getName]"
}

proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

set leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![$iterm isOutputSignal] && ![is_new [$iterm getInst]] &&
        [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks} {
    dict lappend leaves [clock_root $net] $net
  }
}
set roots [dict create]
foreach inst $new_registers {
  set clock_pin [$inst findITerm CLK]
  set patch_net [$clock_pin getNet]
  if {$patch_net eq "NULL"} {
    error "register [$inst getName] has no clock in the patch"
  }
  dict set roots $inst [list [clock_root $patch_net] $patch_net]
  $clock_pin disconnect
}
set joined {}
foreach inst $new_registers {
  set clock_pin [$inst findITerm CLK]
  lassign [dict get $roots $inst] root patch_net
  if {![dict exists $leaves $root]} {
    error "register [$inst getName]: no leaf below $root"
  }
  lassign [location $inst] x y
  set best ""
  foreach net [dict get $leaves $root] {
    if {[clock_loads $net] >= 8} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [location $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "register [$inst getName]: every leaf below $root is full"
  }
  set leaf [lindex $best 1]
  $clock_pin connect $leaf
  dict set touched [$leaf getName] gained
  lappend joined [format "%s on %s, driver %.1f um away" [$inst getName] [$leaf getName] \
    [expr {[lindex $best 0] / double($::dbu)}]]
}
# A patch net that was chosen for a clock pin and left again keeps its base loads only.
dict for {name kind} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && $kind eq "gained" && [$net getSigType] eq "CLOCK"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set new_loads [lmap iterm $loads {expr {[is_new [$iterm getInst]] ? $iterm : [continue]}}]
    if {![llength $new_loads]} {
      dict unset touched $name
    }
  }
}

# REPAIR ON THE NEW NETS
# Every base cell and net is dont_touch, so repair sizes and buffers only what the patch added. Parasitics are
# the placement estimate's; the rounds after routing judge the result on sign-off's extraction.
read_mode func
set_propagated_clock [all_clocks]
forward_ports_aside
set new_net_names [dict filter $touched value new]
# A base cell with a pin on a new net stays free, because the resizer will not buffer a net in front of a
# dont_touch load. It keeps its master, which is checked after repair.
foreach inst [$block getInsts] {
  if {![dict exists $base_insts [$inst getName]]} {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $new_net_names [$net getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
  }
}
# Base nets are all dont_touch, so the moves that reconnect a new cell's pins to them (pin swaps, gate clones)
# are left out.
foreach net [$block getNets] {
  if {![dict exists $new_net_names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning
set new_insts [lmap inst [$block getInsts] {expr {[is_new $inst] ? $inst : [continue]}}]
# A base cell that repair sized (a free one, on a new net) gets its own master back: the base keeps its sizes.
set reverted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_insts $name] && [dict get $base_insts $name] ne [[$inst getMaster] getName]} {
    lappend reverted "$name [[$inst getMaster] getName] -> [dict get $base_insts $name]"
    $inst swapMaster [[ord::get_db] findMaster [dict get $base_insts $name]]
  }
}
puts "eco_logic: [llength $reverted] base cells that repair sized got their masters back: [lrange $reverted 0 4]"
place_new
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_supplies
check_placement

# Nets that repair made or changed.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} {
      dict set touched $name [expr {[$net isDoNotTouch] ? "gained" : "new"}]
      break
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach entry $held {
  lassign $entry kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "dont_touch $kind $name of the base is gone"
  }
  $object setDoNotTouch 1
}

# CROSSING WIRES
source $::env(PROJECT_ROOT)/flow/scripts/eco_crossing.tcl
set crossing [crossing_nets $new_insts $touched]
foreach name $crossing {
  dict set touched $name crossed
}
puts "eco_logic: [llength $crossing] held nets cross new cells on Metal1 or Metal2 and are routed again"

# WIRES
set list [open $work/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list "$name [dict get $touched $name]"
}
close $list

# REPORTS
set out [open $work/edits.txt w]
puts $out "# new cells ([llength $new_insts], repair included)"
foreach inst $new_insts {
  set name [$inst getName]
  lassign [location $inst] x y
  puts $out [format "add %s %s %.2f %.2f %s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {[dict exists $serves $name] ? [dict get $serves $name] : "repair"}]]
}
puts $out "# rewired roots ([llength $rewired])"
foreach line $rewired {
  puts $out "rewire $line"
}
puts $out "# removed cells ([llength $removed])"
foreach line $removed {
  puts $out "remove $line"
}
puts $out "# isolation buffers ([llength $isolated])"
foreach line $isolated {
  puts $out "isolate $line"
}
puts $out "# scan ([llength $stitched])"
foreach line $stitched {
  puts $out "scan $line"
}
puts $out "# clock ([llength $joined])"
foreach line $joined {
  puts $out "clock $line"
}
close $out
set out [open $work/new_cells.txt w]
puts $out [join [lsort [lmap inst $new_insts {$inst getName}]] "\n"]
close $out
# DEF carries no dont_touch, so the final stage sets the base's holds again.
set out [open $work/dont_touch.txt w]
foreach entry $held {
  puts $out [join $entry " "]
}
close $out
puts "eco_logic: [llength $new_insts] new cells placed, [dict size $touched] nets to route"
write_db $work/edited.odb
write_def $work/edited.def
