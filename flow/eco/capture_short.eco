# STATUS.capture_short on release 1.2's layout (rtl/control_registers.sv, rtl/capture_deserializer.sv)
#
# cell SPARE FUNCTION        a spare put to use
# net NAME SIGNAL            a new net, and the RTL signal it carries
# pin INSTANCE PIN NET       the pin joins NET; a spare's input leaves its tie, a base cell's pin leaves its net
#
# Names are the database's, with brackets escaped. Groups: spare_019 beside the capture counter, spare_018 beside
# the status registers, spare_097 between them.

# CELLS
cell spare_019_nand2  ~(accept & armed)
cell spare_019_nor2   short_end
cell spare_018_nand2  ~(status_write & core_wdata[23])
cell spare_097_aoi21  ~capture_short_next before the soft reset
cell spare_018_nor2   capture_short_next
cell spare_018_flop   capture_short
cell spare_018_mux2   alarm's next state, OR of capture_short_next
cell spare_018_inv    register_data[23] from the other registers
cell spare_018_aoi21  ~register_data[23]

# NETS
net eco_short_end_n        ~(u_core.u_capture.accept & u_core.u_capture.armed)
net eco_short_end          u_core.u_capture.short_end
net eco_keep               ~(u_core.u_registers.status_write & u_core.u_registers.core_wdata[23])
net eco_capture_short_next_n  ~(short_end | capture_short & ~(status_write & core_wdata[23]))
net eco_capture_short_next u_core.u_registers.capture_short_next
net eco_capture_short      u_core.u_registers.capture_short
net eco_alarm_next         next state of u_core.u_registers.alarm, with capture_short_next
net eco_status23_other     register_data[23] of CAPTURE_FIRST and OUT_SAT_COUNT
net eco_status23_n         ~register_data[23], with STATUS.capture_short

# PINS
# short_end: net687 carries accept (a buffer of the capture counter's accept and not clear, which equals accept)
pin spare_019_nand2 A net687
pin spare_019_nand2 B u_core.u_capture.armed
pin spare_019_nand2 Y eco_short_end_n
pin spare_019_nor2 A eco_short_end_n
pin spare_019_nor2 B u_core.capture_count\[7\]
pin spare_019_nor2 Y eco_short_end

# capture_short_next: _18109_ is status_write, which clears the other sticky bits. net880 is soft_reset, a buffer
# beside alarm's next-state gate whose wires stay below Metal5 (its source net882 has a Metal5 segment).
pin spare_018_nand2 A _18109_
pin spare_018_nand2 B u_core.core_wdata\[23\]
pin spare_018_nand2 Y eco_keep
pin spare_097_aoi21 A1 eco_keep
pin spare_097_aoi21 A2 eco_capture_short
pin spare_097_aoi21 B1 eco_short_end
pin spare_097_aoi21 Y eco_capture_short_next_n
pin spare_018_nor2 A net880
pin spare_018_nor2 B eco_capture_short_next_n
pin spare_018_nor2 Y eco_capture_short_next

# capture_short: the reset of output_saturations[3] and [4] beside it
pin spare_018_flop D eco_capture_short_next
pin spare_018_flop RESET_B net1366
pin spare_018_flop Q eco_capture_short

# alarm: _00204_ is the old next state, which drives the buffer chain to the alarm register
pin spare_018_mux2 A0 _00204_
pin spare_018_mux2 A1 eco_capture_short_next
pin spare_018_mux2 S eco_capture_short_next
pin spare_018_mux2 X eco_alarm_next
pin wire94 A eco_alarm_next

# STATUS read: _33952_ is ~(CAPTURE_FIRST[23] & address 6 | OUT_SAT_COUNT[23] & address 9), _33996_ is address 2
pin spare_018_inv A _33952_
pin spare_018_inv Y eco_status23_other
pin spare_018_aoi21 A1 eco_capture_short
pin spare_018_aoi21 A2 _33996_
pin spare_018_aoi21 B1 eco_status23_other
pin spare_018_aoi21 Y eco_status23_n
pin _74901_ A_N eco_status23_n
