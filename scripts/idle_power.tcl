# IDLE POWER
# Power of a level with its clocks running and every other net held, at the
# typical corner: what clock gates could save while the engine waits.
foreach library $::env(IDLE_LIBS) {
  read_liberty $library
}
foreach lef $::env(IDLE_LEFS) {
  read_lef $lef
}
read_def $::env(IDLE_DEF)
read_spef $::env(IDLE_SPEF)
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]

set_power_activity -global -activity 0.0
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports {core_clk}] -activity 2.0
report_power -digits 6 > $::env(IDLE_REPORT)
