`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int COMPARED = 256;

  logic shift_clk = 0;
  logic core_clk;
  logic rxh_clk;
  logic rxv_clk;
  logic reg_clk;
  logic core_rst_n = 1;
  logic rxh_rst_n = 1;
  logic rxv_rst_n = 1;
  logic reg_rst_n = 1;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic rxh_valid = 0;
  logic [63:0] rxh_data = 0;
  logic rxv_valid = 0;
  logic [63:0] rxv_data = 0;
  wire dmh_valid;
  wire [31:0] dmh_data;
  wire dmv_valid;
  wire [31:0] dmv_data;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // no chain mixes clocks, and one waveform drives all four
  assign core_clk = shift_clk;
  assign rxh_clk = shift_clk;
  assign rxv_clk = shift_clk;
  assign reg_clk = shift_clk;

  xpic dut (.*);

  int length[CHAINS];
  bit invert[CHAINS];
  bit pattern[CHAINS][$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];

  initial begin
    int longest;
    int value;
    int faults;
    faults = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value));
      invert[chain] = value != 0;
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // drive on the falling edge and compare with the bit that entered one chain length before
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + COMPARED) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2.0) shift_clk = 1;
      #(PERIOD / 2.0) shift_clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong%s", chain, length[chain], compared[chain], mismatches[chain],
               mismatches[chain] > 0 ? $sformatf(", first at shift %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] > 0 || compared[chain] != COMPARED) faults++;
    end
    if (faults > 0) $error("SCAN SHIFT FAIL: %0d chains", faults);
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
