source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] session.tcl]
set_thread_count $threads

foreach lib $liberty_files { read_liberty $lib }
read_db $results_dir/3_scan.odb
read_sdc $sdc_file

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, Metal5 straps, TopMetal1 stripes as the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset $stripe_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the upright Metal4 bars of VDD!, VDDARRAY! and VSS!
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results_dir/4_pdn.odb
