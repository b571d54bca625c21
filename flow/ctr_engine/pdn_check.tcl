# ctr_engine supply check

# stop on any part of the grid or any macro supply pin left unjoined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
