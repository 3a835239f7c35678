`timescale 1ns/1ps

module gate_monitor (
  input wire gclk
);

  int index = -1;

  initial index = xpic_model::gate_register($sformatf("%m"));

  always @(posedge gclk) begin
    if (index >= 0) xpic_model::gate_edges[index]++;
  end

endmodule

// The gate cells keep their instance names in the RTL, in the flat view of the mutation
// check and in the netlists that synthesis and layout write, so the monitor is bound by cell
// and found by name. The sign-off gate simulation turns cells into expressions, and there the
// gates run fails because no monitor is bound.
bind sky130_fd_sc_hd__sdlclkp_4 gate_monitor u_gate_monitor (.gclk(GCLK));
