include = "signoff/xpic_eco.limits.toml"
design = "build/eco/design.json"
patience = 4

# the root and regional gates, seen by a monitor bound to the clock gate cells
[[extra_bench]]
top = "xpic_tb"
files = ["build/eco/src/tb/xpic_model.sv", "build/eco/src/tb/xpic_tb.sv", "build/eco/src/tb/gate_monitor.sv"]
plusargs = ["+test=gates"]
timescale = "1ns/1ps"
