# Run as: openroad -exit scripts/check_floorplan.tcl, with PLACED_DB naming the database (default: the placed one).
set build build/velvetleaf
if {[info exists ::env(DESIGN_NAME)]} {
  set build build/$::env(DESIGN_NAME)
}
if {[info exists ::env(BUILD)]} {
  set build $::env(BUILD)
}
set database $build/placed.odb
if {[info exists ::env(PLACED_DB)]} {
  set database $::env(PLACED_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# CORE AND UTILIZATION
# The core has the design's CORE_WIDTH and is sized for 53% at the freeze. The tree and the hold repair still add
# cells, so placement must come in at 53% or below, and above 45%, or the core was sized too large.
set expected_width 2550.0
if {[info exists ::env(CORE_WIDTH)]} {
  set expected_width $::env(CORE_WIDTH)
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {abs($core_width - $expected_width) > 1.0} {
  fail "core width [format %.2f $core_width] um, $expected_width expected"
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "core %.1f x %.1f um, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  $core_width $core_height $utilization $cell_area $macro_area]
if {$utilization < 45.0 || $utilization > 53.0} {
  fail [format "utilization %.1f%% lies outside 45%% to 53%% at placement" $utilization]
}

# MACROS
# Orientation and column of each SRAM, by kind and index.
set expected {
  envelope {{west R0 top} {east R0 top} {west MX bottom} {east MX bottom}}
  coefficient {{west R0 top} {east R0 top} {west MX bottom} {east MX bottom}}
  capture {{middle R0 top} {middle MX bottom}}
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {kind places} $expected {
  set found {}
  foreach inst $macros {
    if {[string match "*${kind}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  set names {}
  foreach inst $found {
    lappend names [$inst getName]
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  if {[llength $found] != [llength $places]} {
    fail "[llength $found] $kind SRAMs, [llength $places] expected"
    continue
  }
  foreach inst $found place $places {
    lassign $place column orientation level
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set actual [expr {$centre < $core_middle - 400 * $dbu ? "west" : ($centre > $core_middle + 400 * $dbu ? "east" : "middle")}]
    if {$actual ne $column} {
      fail "[$inst getName] stands in the $actual column, $column expected"
    }
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], $orientation expected"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}

# KEEP-OUTS
# No cell within the 20 um halo of a macro, and soft blockages at the four mouths of channels A and C.
set halo [expr {20 * $dbu}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 3} {
        fail "[$inst getName] lies within the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 3} {
  fail "$intruders cells in all lie within macro halos"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 4} {
  fail "$soft soft blockages at channel mouths, 4 expected"
}

# PIN SIDES
set sides {
  north {core_clk rst_n trigger pulse_active alarm rf_unblank}
  east {{sample_data\[*\]} sample_strobe fe_clk}
  south {{capture_data\[*\]} capture_strobe}
  west {ring_clk ring_frame ring_din ring_dout tck tms tdi tdo test_mode}
}
set die [$block getDieArea]
set signal_pads 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "" || ![$pad isPlaced]} {
    fail "port $port has no placed pad"
    continue
  }
  incr signal_pads
  set box [$pad getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
  set actual [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set wanted $side
      }
    }
  }
  if {$wanted ne $actual} {
    fail "port $port has its pad on the $actual side, $wanted expected"
  }
}
if {$signal_pads != 50} {
  fail "$signal_pads signal pads, 50 expected"
}
set supply_pads 0
foreach inst [$block getInsts] {
  if {[string match {sg13g2_IOPad*V[ds][ds]} [[$inst getMaster] getName]]} {
    incr supply_pads
  }
}
if {$supply_pads != 20} {
  fail "$supply_pads supply pads, 20 expected"
}

# SCAN CHAINS
# Four chains from the capture_data[3:0] pads to the scan-out muxes of sample_data[3:0], every scan flop in
# exactly one, within one flop of each other in length, and none ending on a synchronizer's first stage.
proc pad_pin_net {port pin} {
  foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return NULL
}

# The net behind any buffers that repair put in front of a pin
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# The scan flop whose scan input a net reaches, through any buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The first cell driving a net that is not a buffer
proc source_cell {net} {
  set driver [[source_net $net] getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# Spare flops (spare_*) stay off the chains, with scan enable, scan input and data on tie cells of their group.
set scan_flops {}
set spare_flops 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
    incr spare_flops
    foreach pin {SCE SCD D} {
      set net [[$inst findITerm $pin] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        fail "spare flop [$inst getName] has $pin on no tie cell"
      }
    }
    continue
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    set enable [source_net [[$inst findITerm SCE] getNet]]
    if {$enable eq "NULL" || [$enable getName] ne "scan_enable"} {
      fail "[$inst getName] has its scan enable off scan_enable"
    }
  }
}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [pad_pin_net "capture_data\[$chain\]" p2c]
  set out_mux [source_cell [pad_pin_net "sample_data\[$chain\]" c2p]]
  if {$out_mux eq "NULL" || ![string match sg13g2_mux2* [[$out_mux getMaster] getName]]} {
    fail "sample_data\[$chain\] is not driven by a scan-out mux"
    continue
  }
  set length 0
  set last ""
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} {
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      fail "chain $chain passes [$next getName] twice"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {[source_net [[$out_mux findITerm A1] getNet]] ne $net} {
    fail "chain $chain does not reach the scan-out mux of sample_data\[$chain\]"
  }
  if {$last ne "" && [string match "*.stage*" [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
puts "scan chains: $lengths flops; $spare_flops spare flops off the chains"
set loose [llength [lsearch -all -exact [dict values $scan_flops] 0]]
if {$loose} {
  fail "$loose scan flops are in no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains of $lengths flops are unbalanced"
}

# ROUTING LAYERS
# Signals may use Metal1 to Metal5. The grid uses Metal1 followpins, Metal5 over the SRAMs, and TopMetal1
# and TopMetal2.
set max_layer [$block getMaxRoutingLayer]
set tech [ord::get_db_tech]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
if {$max_layer <= 0 || $max_layer > $metal5} {
  fail "the highest signal routing layer is level $max_layer, Metal5 (level $metal5) at most"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
          dict incr stray_layers $layer
        }
      }
    }
  }
}
if {[info exists stray_layers]} {
  fail "supply wires on [dict keys $stray_layers], only Metal1, Metal5, TopMetal1 and TopMetal2 expected"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
