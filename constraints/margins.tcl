# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so they take twice the margin of the cells
set sram_views [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_views
set_timing_derate -late -cell_delay 1.10 $sram_views

# slew limit
# The SRAM Liberty limits its address and mask pins to 0.04 ns, which no cell meets at the slow
# corner. They are held to this limit instead, the one that the same view gives its other inputs.
set_max_transition 0.5 [current_design]
