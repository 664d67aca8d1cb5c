read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
report_activity_annotation
report_power
