kind = "block"
kit = "sky130hd"
cells = 170000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.411
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rxh_clk", "rxv_clk"]
modes = ["func"]
period_ns = 18.821
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rxh_clk", "rxv_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.port]]
name = ["core_clk", "rxh_clk", "rxv_clk", "reg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["rxh_valid", "rxh_data", "rxv_valid", "rxv_data"]
modes = ["func"]
input_ns = [0.0, 8.5]

[[timing.port]]
name = ["dmh_valid", "dmh_data", "dmv_valid", "dmv_data"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rxh_valid", "rxh_data", "rxv_valid", "rxv_data", "dmh_valid", "dmh_data", "dmv_valid", "dmv_data", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_mbaud"
min = 26.5

# outline at RTL freeze: 1.5:1, sized for 55% starting utilization of the
# frozen netlist's cells, taps and nine macros (2.47 mm2), plus the core ring
[[goal]]
figure = "die_area_um2"
min = 6100000
max = 6350000
