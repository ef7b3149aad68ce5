source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
read_stage 3_macros

# SCAN FLOPS
# Every rising-edge flop becomes its scan twin, with its scan enable on scan_enable and its scan input left
# open until the chains are stitched by location after global placement. OpenROAD's scan_replace crashes on
# this kit, so the swap is done here in the database.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
  error "no scan_enable net in the netlist"
}
set twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

set swapped 0
set falling {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  if {[clocked_on_falling_edge $inst]} {
    lappend falling [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set twin [[ord::get_db] findMaster [dict get $twins [$master getName]]]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped; [llength $falling] falling-edge flops stay out of the chains: $falling"

# CAPTURE REGISTERS
# At 10 ns the capture window leaves no room for the 0.37 ns setup of sg13g2_sdfrbpq_1 at the input pad's slew:
# sg13g2_sdfbbp_1 takes about 0.10 ns less there. Its set input is held high by a tie cell of its own, since
# Liberty's fanout limit of 8 would not allow one tie for all 17 registers.
set capture_master [[ord::get_db] findMaster sg13g2_sdfbbp_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set capture_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    continue
  }
  set from_pad 0
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [string match pad_capture_* [[$iterm getInst] getName]]} {
      set from_pad 1
    }
  }
  if {!$from_pad} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $capture_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set tie [odb::dbInst_create $block $tie_master capture_set_tie_[incr capture_count]]
  set tie_net [odb::dbNet_create $block capture_set_high_$capture_count]
  [$tie findITerm L_HI] connect $tie_net
  [$inst findITerm SET_B] connect $tie_net
}
if {$capture_count != 17} {
  error "scan: $capture_count capture registers found behind the capture pads, 17 expected"
}
puts "scan: $capture_count capture registers on sg13g2_sdfbbp_1"

connect_supplies
check_supplies
read_mode func
write_db $build/4_scan.odb
