upf_version 2.1

# domains: the strip on the always-on rail, the partition on the switched rail
create_power_domain PD_AON -include_scope
create_power_domain PD_DEC -elements {u_core}

# supplies
create_supply_port VDD_AON
create_supply_port VDD_DEC
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_DEC
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_DEC -ports VDD_DEC
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_DEC -primary_power_net VDD_DEC -primary_ground_net VSS

# states at the nominal supply: the board switches VDD_DEC, there is no switch on the die
add_port_state VDD_AON -state {ON 1.20}
add_port_state VDD_DEC -state {ON 1.20} -state {OFF off}
add_port_state VSS -state {GND 0}
create_pst slice_states -supplies {VDD_AON VDD_DEC VSS}
add_pst_state func_on -pst slice_states -state {ON ON GND}
add_pst_state func_off -pst slice_states -state {ON OFF GND}

# isolation of every partition output, built in the RTL as gates on VDD_AON (gldpc_clamp)
set_isolation iso_dec_low -domain PD_DEC -applies_to outputs \
  -isolation_power_net VDD_AON -isolation_ground_net VSS -clamp_value 0 \
  -elements {u_core/llr_ready u_core/dec_data u_core/dec_valid u_core/dec_last u_core/dec_status u_core/sts_discard u_core/bist_busy u_core/bist_done u_core/bist_fail u_core/scan_out}
set_isolation_control iso_dec_low -domain PD_DEC \
  -isolation_signal u_isolation_driver/X -isolation_sense high -location parent

set_isolation iso_dec_high -domain PD_DEC -applies_to outputs \
  -isolation_power_net VDD_AON -isolation_ground_net VSS -clamp_value 1 \
  -elements {u_core/sts_idle}
set_isolation_control iso_dec_high -domain PD_DEC \
  -isolation_signal u_isolation_driver/X -isolation_sense high -location parent

# inputs of the partition come from always-on drivers and need no isolation
set_isolation no_iso_dec_in -domain PD_DEC -applies_to inputs -no_isolation
