# Power grid: M1/M2 rails, M5/M6 straps, SRAM grids on M5, M8/M9 mesh joined by sparse M7 straps
source flow/openroad.tcl

load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, fed from the M9 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of V6 and the stream-out
# of V8, so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply pins join M5 straps of their own, which the M6 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 R180 MX MY}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

set faults [check_supplies]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid $net: $message"
  }
}
stop_on_faults pdn $faults
save_stage 2_pdn
