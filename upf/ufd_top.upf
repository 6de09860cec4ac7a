# supply ports and nets
create_supply_port VDD_AO
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_AO
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AO -ports VDD_AO
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# always-on domain: the top's own logic, both SRAMs and the lower row
create_power_domain PD_AO -elements {.}
set_domain_supply_net PD_AO -primary_power_net VDD_AO -primary_ground_net VSS

# switched domain: the upper row
create_power_domain PD_SW -elements {u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# power states
add_port_state VDD_AO -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0}

create_pst ufd_pst -supplies {VDD_AO VDD_SW VSS}
add_pst_state all_on -pst ufd_pst -state {ON ON GND}
add_pst_state switched_off -pst ufd_pst -state {ON OFF GND}

# isolation of the switched row
# The clamps are already in the netlist (u_clamp, one AND2 per switched-tile
# output), so these strategies describe them and must not be implemented again.
# The router may resize a clamp or change its threshold voltage, and its last
# repair after routing may use SLVT, so every AND2 drive and threshold it can
# use is listed.
set_isolation iso_sw_4 -domain PD_SW -elements {u_tile_4} -applies_to outputs -clamp_value 0 \
    -isolation_signal {u_power/clamp_enable[0]} -isolation_sense low -location parent
use_interface_cell iso_sw_4_and -domain PD_SW -strategy iso_sw_4 \
    -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

set_isolation iso_sw_5 -domain PD_SW -elements {u_tile_5} -applies_to outputs -clamp_value 0 \
    -isolation_signal {u_power/clamp_enable[1]} -isolation_sense low -location parent
use_interface_cell iso_sw_5_and -domain PD_SW -strategy iso_sw_5 \
    -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

set_isolation iso_sw_6 -domain PD_SW -elements {u_tile_6} -applies_to outputs -clamp_value 0 \
    -isolation_signal {u_power/clamp_enable[2]} -isolation_sense low -location parent
use_interface_cell iso_sw_6_and -domain PD_SW -strategy iso_sw_6 \
    -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

set_isolation iso_sw_7 -domain PD_SW -elements {u_tile_7} -applies_to outputs -clamp_value 0 \
    -isolation_signal {u_power/clamp_enable[3]} -isolation_sense low -location parent
use_interface_cell iso_sw_7_and -domain PD_SW -strategy iso_sw_7 \
    -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# Both domains run at the same voltage, so no level shifter is needed.
