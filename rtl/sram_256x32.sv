module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

`ifdef USE_POWER_PINS
  supply1 vccd1;
  supply0 vssd1;
`endif

  // port 1 stays deselected, with its clock on clk so no macro pin floats
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
`ifdef USE_POWER_PINS
    .vccd1  (vccd1),
    .vssd1  (vssd1),
`endif
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
