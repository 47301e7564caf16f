# Repair of a layout change's new logic

# Repair slew, setup and hold of the cells that are free
# Hold repair pads only the ends that miss the margin, so that the start's ends that meet it keep their cells and
# nets. No repair moves a cell to shorten a late path. The price of speed in area is raised, because the change
# is small and its three-operand sums are late.
proc repair_new_logic {setup_margin hold_margin area_per_period} {
    set_opt_config -area_per_period $area_per_period
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
}
