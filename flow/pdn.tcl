source flow/open.tcl
read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
# The SRAM array supply VDDARRAY! has no separate source and joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID SIZING
# Sized for an assumed 25 mW at 1.2 V, 21 mA per rail, against 3% (36 mV) per
# rail, with the current of the busiest region taken at three times the mean
# density over the 1.7 mm2 core:
# - A Metal1 rail (0.44 um, 0.31 ohm/um) collects 0.14 uA/um and is fed by a
#   stack at every TopMetal1 strap of its net, 75.6 um apart, so its worst
#   point drops i R L^2 / 8 = 0.03 mV.
# - Each stack (four levels of 20 ohm cuts in ten-cut arrays, then TopVia1)
#   carries 10 uA through about 10 ohm, 0.1 mV.
# - A TopMetal1 strap (4 um, 5.3 mohm/um) collects 2.7 uA/um between feed
#   points 150 um apart, so it drops 0.04 mV.
# The total is under 0.5% of the budget, so the widths are set by the macro pin
# crossings, by Metal5 routing room and by electromigration (2 mA/um on
# Metal5, 15 mA/um on TopMetal1), which leave a wide margin for the measured
# power.

# CORE GRID
# The rails reach TopMetal1 by stacks at every crossing. The Metal5 straps run
# parallel to the rails, which pdngen accepts only in a grid of their own, and
# are centred on rails of their own net so that no stack crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -spacing $topmetal1_spacing -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
# The offset of three rows leaves the last pair 7.56 um inside the core's north
# edge. With five rows (r06) the last VSS strap lay on the core's top rail and
# was cut at the edge, so its TopVia1 array was shifted against the rail stack's
# and the two merged into cuts 0.81 um long (TV1.a, eight markers).
add_pdn_stripe -grid straps -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -spacing [expr {$row_height - $metal5_width}] -offset [expr {3 * $row_height}]
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 stripes cross the macros' upright Metal4 supply pins. The pitch puts
# at least two stripes of each net over the periphery (VDD!) and over the
# array (VDDARRAY!).
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MX} -voltage_domains CORE \
  -halo [list $macro_halo_sides $macro_halo_pins $macro_halo_sides $macro_halo_pins] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $sram_metal5_pitch \
  -spacing [expr {$sram_metal5_pitch / 2 - $metal5_width}] -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/pdn_$net.txt
}

write_db $build_dir/3_pdn.odb
