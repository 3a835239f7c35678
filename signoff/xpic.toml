include = "signoff/xpic.limits.toml"
design = "design.json"
# Time-outs four times the default. At this size (about 140,000 placed cells) the rtl check's
# proofs on the design as written ran out of time on the layout with spares and decap (run
# r12), and the check then fell back to a reading that renames the RTL's two-dimensional array
# registers, which it could not pair; with four times the time it proves that reading and passes
# (runs/r12_signoff.rst, After the run).
patience = 4

[files]
synth = "build/xpic/synth/xpic.v"
def = "build/xpic/final/xpic.def"
gds = "build/xpic/final/xpic.gds"

# the root and regional gates, seen by a monitor bound to the clock gate cells
[[extra_bench]]
top = "xpic_tb"
files = ["tb/xpic_model.sv", "tb/xpic_tb.sv", "tb/gate_monitor.sv"]
plusargs = ["+test=gates"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/xpic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpic_shift.sdc"]

# run-time copies of the kit's views, with ANTENNAGATEAREA on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/xpic/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/xpic/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[timing]
max_slew_ns = 0.5

[[timing.macro_pin]]
name = ["*.u_sram/addr0", "*.u_sram/addr1", "*.u_sram/wmask0"]
reason = "The SRAM Liberty limits these pins to 0.04 ns, which no cell meets at the slow corner, and its setup and hold tables do not change with slew. The SDC holds them to the 0.5 ns that the view gives its other inputs."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxh_rst_n", "rxv_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously and released through the reset synchronizer of its domain. Receiver and register resets also set flags in the core through reset synchronizers on the core clock, and the core reset sets one in the register domain. The register reset's synchronizer on the core clock also clears the core's copy of the configuration."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rxh_rst_n", "rxv_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "The reset synchronizers are bypassed by scan_mode, so the tester drives the reset pins of the flops directly and holds them inactive while the chains shift."

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_writer_h.write_pointer_gray", "u_rx_writer_v.write_pointer_gray"]
stages = 4
reason = "Gray-coded write pointers, in which one bit changes for each word, pass four core stages."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.core_request_toggle", "u_clock_ctrl.core_ack_toggle"]
stages = 3
reason = "Request and acknowledge toggles of the register handshake, one stage longer than the reset flags."

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.core_address", "u_reg_if.core_write", "u_reg_if.core_write_data", "u_reg_if.config_bus*", "u_clock_ctrl.core_read_data"]
reason = "Request, configuration and response words change only with their toggle and stay unchanged until the other side has taken them, on the edge that the synchronized toggle selects. The core takes the configuration through the handshake alone, also after its reset; the register reset clears the configuration registers and the core's copy together; the response word has no reset, so a core reset cannot change it while the port takes it."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "The scan chains are stitched after placement, and scan_en opens every clock gate through its test enable."
