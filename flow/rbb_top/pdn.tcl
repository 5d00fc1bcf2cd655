# rbb_top power grid: M7 straps over everything, joined to the partitions' M6 grid
set rbb_level rbb_top
source flow/common/setup.tcl
open_stage taps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1 and M2 rails, M5 and M6 straps beside the partitions, M7 over all.
# The grid ends at M7, where the chip's M8 straps feed it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 feeds every partition pin, so its straps take 40% of the layer and leave the rest to the
# top's vertical signals over the partitions. With 0.544 um straps every 10.8 um the drop at
# the partition pins read 5.1 to 6.7% of the supply (scripts/ir_split.tcl on top-9's grid at
# default activity, the partition's own 1.38% included), and with 1.088 um straps every 5.4 um
# 2.8 to 4.5%. The deck allows M7 no wider than 0.64 um (M7.W.2: 273 markers on those straps
# in run top-17) and no width of an even number of 32 nm tracks (M7.W.3), so each rail now has
# two 0.544 um straps every 5.4 um: the same metal, in a pair every 2.7 um.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants the M6-M7 cuts farther apart than pdngen puts them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rbb_rx -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Window SRAM: its M4 rails join M5 straps over it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
