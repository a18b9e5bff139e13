# Layout settings with signals allowed on the supply layers, which the floorplan check must refuse
set signal_layers M1-M9
set clock_layers M4-M7
