# Every placed cell and macro must reach the grid. check_power_grid stops the
# flow (PSM-0069) on the first supply pin that does not.
check_power_grid -net VDD
check_power_grid -net VSS
