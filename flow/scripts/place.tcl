source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
set estimates_only 1
source $::env(PROJECT_ROOT)/flow/scripts/timing.tcl
read_stage 5_grid
read_mode func
source $::env(PROJECT_ROOT)/flow/scripts/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO TIES
# Synthesis leaves one tie cell for every constant macro pin of the chip, such as the BIST bit masks, and its
# net then runs to all ten SRAMs. Each group of up to eight neighbouring constant pins of an SRAM gets its own
# tie cell, which the placer puts at those pins.
set tie_count 0
foreach macro [sram_instances] {
  set constants [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set key [list [[$driver getInst] getMaster] [[$driver getMTerm] getName]]
    dict lappend constants $key [list [[$iterm getBBox] xMin] $iterm]
  }
  dict for {key pins} $constants {
    lassign $key master output
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set name "[string map {\\ {} [ _ ] {} . _} [$macro getName]]_tie[incr tie_count]"
      set inst [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm $output] connect $tie_net
      foreach pin [lrange $pins $first [expr {$first + 7}]] {
        set iterm [lindex $pin 1]
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
puts "macro ties: $tie_count tie cells at the SRAM pins"

# CHANNEL FENCES
# Channels A and C open only at their ends, because the macros on both sides block
# Metal1 to Metal4 and Metal5 runs east-west. A cell of another unit placed there puts its nets across a macro,
# and the router takes them round the macro's end. Each of these channels is therefore an exclusive region
# that holds only its own SRAMs' pin registers, read registers, ties and the gates that drive nothing else.
# The regions steer global placement only, so that the tree and repair buffers can stand in the channels
# beside the cells that they serve.
proc cells_into_group {group members} {
  foreach inst $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}

proc drives_only {inst group macro} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set other [$load getInst]
      if {$other ne $macro && [$other getGroup] ne $group} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

set halo [expr {20 * $dbu}]
set macros [sram_instances]
set regions {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {$master ne $::env(ENVELOPE_RAM)} {
    continue
  }
  set box [$macro getBBox]
  set facing_up [expr {[$macro getOrient] eq "MX"}]
  set neighbour ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} {
      continue
    }
    if {$facing_up && [$other_box yMin] >= [$box yMax]} {
      if {$neighbour eq "" || [$other_box yMin] < [[$neighbour getBBox] yMin]} {
        set neighbour $other
      }
    } elseif {!$facing_up && [$other_box yMax] <= [$box yMin]} {
      if {$neighbour eq "" || [$other_box yMax] > [[$neighbour getBBox] yMax]} {
        set neighbour $other
      }
    }
  }
  if {$neighbour eq ""} {
    error "[$macro getName] has no macro across its pin channel"
  }
  set neighbour_box [$neighbour getBBox]
  set gap [expr {$facing_up ? [$neighbour_box yMin] - [$box yMax] : [$box yMin] - [$neighbour_box yMax]}]
  if {$gap > 200 * $dbu} {
    continue
  }
  if {$facing_up} {
    set channel [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$neighbour_box yMin] - $halo}]]
  } else {
    set channel [list [$box xMin] [expr {[$neighbour_box yMax] + $halo}] [$box xMax] [expr {[$box yMin] - $halo}]]
  }
  set key [join $channel _]
  if {![dict exists $regions $key]} {
    set region [odb::dbRegion_create $block "channel_[dict size $regions]"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$channel
    dict set regions $key [odb::dbGroup_create $region "channel_[dict size $regions]_cells"]
  }
  set group [dict get $regions $key]

  set members {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ([[[$driver getInst] getMaster] isSequential] ||
          [drives_only [$driver getInst] $group $macro])} {
        lappend members [$driver getInst]
      }
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst ne $macro && [[$inst getMaster] isSequential]} {
          lappend members $inst
        }
      }
    }
  }
  cells_into_group $group $members

  # Gates in front of the pin registers, as far as they drive nothing outside the channel
  set frontier $members
  for {set level 0} {$level < 4} {incr level} {
    set added {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set kind [$source getMaster]
        if {[$source getGroup] eq "NULL" && ![$kind isSequential] && ![$kind isBlock] && ![$kind isPad] &&
            [drives_only $source $group $macro]} {
          $group addInst $source
          lappend added $source
        }
      }
    }
    set frontier $added
  }
}
dict for {key group} $regions {
  puts "[[$group getRegion] getName]: [llength [$group getInsts]] cells in [string map {_ { }} $key]"
}

# GLOBAL PLACEMENT
# The logic fills about a third of the free rows, so a moderate target density keeps it near the macro pins
# without crowding channel B.
global_placement -density 0.55 -pad_left 1 -pad_right 1 -skip_io

# The fences have done their work once global placement has kept other cells out of the channels. Repair
# buffers join no group, and the legalizer could not place one left inside an exclusive region.
dict for {key group} $regions {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}


# READ REGISTERS
# The global placer pulls each SRAM read register towards its loads, which left up to 1.3 mm of buffered wire
# behind a 9.5 ns clock-to-output. Each one is put back at its A_DOUT pin, just outside the halo.
set halo [expr {22 * $dbu}]
set moved 0
foreach macro [sram_instances] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - 4 * $dbu}]
  }
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
        [$load getInst] setLocation $x $y
        incr moved
      }
    }
  }
}
puts "read registers: $moved placed at their SRAM pins"

# OUTPUT PAD DRIVERS
# An output pad's delay into 10 pF grows by about 1 ns for each ns of slew at c2p, and c2p loads its driver
# with about 0.1 pF. Each output pad but the forwarded clock gets its own buf_8 at the core edge beside it, and
# the net from that driver to the pad is kept from repair, which could otherwise move or remove the driver.
set core [$block getCoreArea]
set inward [expr {5 * $dbu}]
set pad_buffers {}
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut16mA [[$pad getMaster] getName]]} {
    continue
  }
  set net [[$pad findITerm c2p] getNet]
  set box [$pad getBBox]
  set x [expr {max([$core xMin] + $inward, min([$core xMax] - $inward, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inward, min([$core yMax] - $inward, ([$box yMin] + [$box yMax]) / 2))}]
  set name "[string map {\\ {} [ _ ] {} . _} [$pad getName]]_driver"
  set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name]]
  [[$pad findITerm c2p] getNet] setDoNotTouch 1
  lappend pad_buffers [$driver getName]
}
puts "output pads: [llength $pad_buffers] drivers inserted"

# FRONT-END PORT REGISTERS
# The fe_clk budget leaves no time for wire between a front-end pad and its register. Every cell on the
# worst path of each sample, strobe, status and capture port is moved to the core edge beside its pad, and
# legalization spreads them there.
proc edge_point {pad} {
  set core [[ord::get_db_block] getCoreArea]
  set inward [expr {8 * $::dbu}]
  set box [$pad getBBox]
  set x [expr {max([$core xMin] + $inward, min([$core xMax] - $inward, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin] + $inward, min([$core yMax] - $inward, ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

set front_outputs [get_ports {sample_data[*] sample_strobe pulse_active alarm rf_unblank}]
set front_inputs [get_ports {capture_data[*] capture_strobe}]
# A search frees the paths of the one before, so each port is searched and moved in turn.
set moved 0
foreach port [concat $front_outputs $front_inputs] {
  if {[lsearch -exact $front_outputs $port] >= 0} {
    set path [lindex [find_timing_paths -from [get_clocks core_clk] -to $port] 0]
  } else {
    set path [lindex [find_timing_paths -from $port -to [get_clocks core_clk]] 0]
  }
  if {$path eq ""} {
    error "no timed path at [get_full_name $port]"
  }
  set cells {}
  set pad ""
  foreach pin [[$path path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[get_property $pin is_clock]} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isPad]} {
      set pad $inst
    } elseif {![$inst isFixed] && $inst ni $cells} {
      lappend cells $inst
    }
  }
  if {$pad eq ""} {
    error "no pad on the path at [get_full_name $port]"
  }
  lassign [edge_point $pad] x y
  foreach inst $cells {
    if {[$inst isDoNotTouch] || [string match *_driver* [$inst getName]]} {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "front-end ports: $moved cells moved beside their pads"

# TIE CELLS
# A flop without a reset has its reset pin tied high, so a tie cell of synthesis drove the RESET_B pins of
# hundreds of flops across the die (65 ns of slew, run 007). Each tie net is split into groups of up to eight
# neighbouring pins, and each group gets its own tie cell at its centre. This comes after the read registers and
# the port cells have moved: grouped before, one tie net of run 016 joined lane and LMS registers with a capture
# read register that then moved 400 um to its SRAM pin, and that net stayed over the antenna rule after six
# diodes. A group also ends where the next pin lies more than 100 um from its first.
set band [expr {60 * $dbu}]
set tie_reach [expr {100 * $dbu}]
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [[$iterm getInst] getLocation] x y
        set row [expr {$y / $band}]
        lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] == 8 || ([llength $group] &&
          abs([lindex $load 2] - [lindex $group 0 2]) + abs([lindex $load 3] - [lindex $group 0 3]) > $tie_reach)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    if {[llength $groups] == 1} {
      continue
    }
    set first_group [lindex $groups 0]
    set centre_x [expr {round([::tcl::mathop::+ {*}[lmap load $first_group {lindex $load 2}]] / double([llength $first_group]))}]
    set centre_y [expr {round([::tcl::mathop::+ {*}[lmap load $first_group {lindex $load 3}]] / double([llength $first_group]))}]
    $inst setLocation $centre_x $centre_y
    foreach group [lrange $groups 1 end] {
      set name "[$inst getName]_split[incr split]"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load row key x y iterm
        $iterm disconnect
        $iterm connect $tie_net
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
  }
}
puts "tie nets: $split tie cells added, none drives more than eight pins or reaches more than 100 um from its first"

# SCAN CHAINS
# Four chains from capture_data[3:0] to the scan-out muxes before sample_data[3:0]. Each chain starts on the
# capture register of its own scan-in pad, because in functional mode the pad's path to that scan input is
# timed like its capture path. The other flops are ordered along horizontal bands, in alternate directions,
# and the order is cut into four equal parts. No chain ends on a synchronizer's first stage.
# The capture registers hang on a leaf about 2.5 ns later than the others and the output registers on an
# early one. A shift step from an early flop into a later one eats that skew from the hold margin, so each
# chain takes its share of the late registers right after its head and of the early ones at its end.
proc pad_net {port pin} {
  foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  error "no pad on $port"
}

set chain_count 4
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head ""
  foreach iterm [[pad_net "capture_data\[$chain\]" p2c] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$inst getMaster] getName]] &&
        [string match "u_core.*" [$inst getName]]} {
      set head $inst
    }
  }
  if {$head eq ""} {
    error "capture_data\[$chain\] drives no capture register"
  }
  lappend heads $head
}

# The registers behind a list of pins, in the order of their places (x, then y). A handle's text holds a memory
# address, so sorting the handles themselves gave another chain order in every run.
proc register_insts {pins} {
  set keyed {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict set keyed [$inst getName] [list $x $y [$inst getName] $inst]
    }
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict values $keyed]]]]
  return [lmap entry $sorted {lindex $entry 3}]
}
set late_flops [lmap inst [register_insts [capture_registers]] {expr {$inst in $heads ? [continue] : $inst}}]
set early_flops [register_insts [output_registers]]

set band [expr {60 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ni $heads && $inst ni $late_flops &&
      $inst ni $early_flops} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [expr {[llength $flops] + [llength $late_flops] + [llength $early_flops] + $chain_count}]
puts "scan order: [llength $late_flops] late capture registers first, [llength $early_flops] early output registers last"

set report [open $build/reports/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total + $chain_count - 1 - $chain) / $chain_count - 1}]
  set insts [list [lindex $heads $chain]]
  # Each chain takes a run of neighbours, so that a shift step between port registers stays short.
  set late [lrange $late_flops [expr {$chain * [llength $late_flops] / $chain_count}] \
    [expr {($chain + 1) * [llength $late_flops] / $chain_count - 1}]]
  set early [lrange $early_flops [expr {$chain * [llength $early_flops] / $chain_count}] \
    [expr {($chain + 1) * [llength $early_flops] / $chain_count - 1}]]
  set length [expr {$length - [llength $late] - [llength $early]}]
  lappend insts {*}$late
  foreach member [lrange $flops $first [expr {$first + $length - 1}]] {
    lappend insts [lindex $member 2]
  }
  lappend insts {*}$early
  incr first $length
  while {[string match "*.stage*" [[lindex $insts end] getName]]} {
    set insts [linsert [lrange $insts 0 end-1] 1 [lindex $insts end]]
  }

  set previous [pad_net "capture_data\[$chain\]" p2c]
  foreach inst $insts {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
    puts $report "$chain [$inst getName]"
  }

  set mux [[[pad_net "sample_data\[$chain\]" c2p] getFirstOutput] getInst]
  if {[string match sg13g2_buf* [[$mux getMaster] getName]]} {
    set mux [[[[$mux findITerm A] getNet] getFirstOutput] getInst]
  }
  if {![string match sg13g2_mux2* [[$mux getMaster] getName]]} {
    error "sample_data\[$chain\] is not driven by a scan-out mux"
  }
  set tie [[$mux findITerm A1] getNet]
  [$mux findITerm A1] disconnect
  [$mux findITerm A1] connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    odb::dbInst_destroy $cell
  }
  puts "scan chain $chain: [llength $insts] flops, from [[lindex $insts 0] getName] to [[lindex $insts end] getName]"
}
close $report
if {$first != [llength $flops]} {
  error "[expr {[llength $flops] - $first}] scan flops left out of the chains"
}

# SPARE CELLS
# After the chains, so that no spare joins one; before repair and legalization, which place them with the rest.
source $::env(PROJECT_ROOT)/flow/scripts/spares.tcl
insert_spare_cells $build/reports/spare_points.txt

# REPAIR
# test_mode is released while the nets are repaired, because the resizer leaves a net that case analysis
# holds constant alone, and scan_enable fans out to every scan flop and clock gate. Setup is then repaired
# against the clock estimates of the timing stage, so that the ports on fe_clk are judged as the tree will
# clock them.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
clock_estimates slow
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
connect_supplies
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_macros
estimate_parasitics -placement
check_endpoints func
report_worst_slack -max
report_tns
write_db $build/placed.odb
