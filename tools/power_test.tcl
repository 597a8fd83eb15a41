# Workload power in placement and repair

# Price the power of the workload's port activity in this step
# The router's setting lasts for one session, so each step that places or repairs sources this file.
set_power_test -input_vcd $::env(POWER_TEST_VCD)
