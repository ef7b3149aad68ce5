set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set final $build/final
set corner $::env(CORNER)
file mkdir $final/views

# LIBRARIES
# One corner a session, because a timing view written with several corners loaded takes the slow clock-to-output
# at the fast corner too.
set names {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C _slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C _fast_1p32V_m55C fast_1p32V_m40C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C _typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $names $corner] cells pads ram_suffix spef
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach ram $::env(SRAMS) {
  set view $build/lib/$ram$ram_suffix.lib
  if {![file exists $view]} {
    set view $platform/lib/$ram$ram_suffix.lib
  }
  read_liberty $view
}
read_db $final/6_final.odb
# The views are written at the grade that the layout is built for (the Makefile's CONSTRAINTS folder).
read_sdc $::env(CONSTRAINTS)/func.sdc
read_spef $final/spef/$spef.spef
set_propagated_clock [all_clocks]

# TIMING VIEW
set design $::env(DESIGN_NAME)
write_timing_model -library_name ${design}_$corner $final/views/${design}_$corner.lib

# ABSTRACT AND PINOUT
# Written once, with the slow session.
if {$corner eq "slow"} {
  write_abstract_lef $final/views/$design.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pinout [open $final/views/pinout.csv w]
  puts $pinout "pin,pad,cell,side,x_um,y_um"
  set rows {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $cell]} {
      continue
    }
    # a signal pad is named by its port, a supply pad by its rail
    set pin [string map {sg13g2_IOPad {}} $cell]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
        set pin [[lindex [$net getBTerms] 0] getName]
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
      east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    lappend rows [format "%s,%s,%s,%s,%.2f,%.2f" $pin [$inst getName] $cell $side \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach row [lsort -dictionary $rows] {
    puts $pinout $row
  }
  close $pinout
}
