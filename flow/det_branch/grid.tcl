# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The branch's supply ends on M6 straps, which become its pins. det_top drops
# onto them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rows of each SRAM pin channel are 8 um long between the macro halos.
# At a 5.4 um pitch one M5 pair crossed them, so their rails were fed from
# one point, beside the clock lead buffers that sit at the macros' clock
# pins; the static drop peaked there (branch-route-3: 0.665% on VDD and
# 0.544% on VSS at u_chain/delaybuf_20_det_clk, 105.3 x 58 um, against
# 0.5%). At 2.7 um three pairs cross every channel row.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros' rails run on M4. The core M5 straps cross them and drop onto
# each rail.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
