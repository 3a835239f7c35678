module sram_512x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

`ifdef USE_POWER_PINS
  supply1 vccd1;
  supply0 vssd1;
`endif

  // port 0 only writes, so its read data output is left open
  // kept although a main buffer never reads its sample 1 macro: each buffer keeps the
  // organization of two macros that the cross buffers need (plan, Main path and output)
  /* verilator lint_off PINCONNECTEMPTY */
  (* keep *)
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
`ifdef USE_POWER_PINS
    .vccd1  (vccd1),
    .vssd1  (vssd1),
`endif
    .clk0   (write_clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
