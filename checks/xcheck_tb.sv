`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 9.411;
  localparam real RECEIVER_PERIOD = 18.821;
  localparam real REGISTER_PERIOD = 40.0;
  localparam real CHECK_START = 50.0;
  localparam int RUN_SYMBOLS = 250;
  localparam int BYPASS_SYMBOLS = 60;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_BUILD = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0002;
  localparam logic [15:0] ADDRESS_STATE = 16'h0100;
  localparam logic [15:0] ADDRESS_ERROR_POWER = 16'h0104;
  localparam logic [15:0] ADDRESS_SYMBOLS = 16'h0106;
  localparam logic [15:0] ADDRESS_EVENTS = 16'h0110;
  localparam logic [15:0] ADDRESS_TAP_STORE = 16'h1000;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic rxh_clk = 0;
  logic rxh_rst_n = 0;
  logic rxh_valid = 0;
  logic [63:0] rxh_data = 0;
  logic rxv_clk = 0;
  logic rxv_rst_n = 0;
  logic rxv_valid = 0;
  logic [63:0] rxv_data = 0;
  wire dmh_valid;
  wire [31:0] dmh_data;
  wire dmv_valid;
  wire [31:0] dmv_data;
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  xpic dut (.*);

  // clocks, started apart so that no two edges meet
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(RECEIVER_PERIOD / 2.0) rxh_clk = ~rxh_clk;
  end
  initial begin
    #2.9;
    forever #(RECEIVER_PERIOD * 1.0001 / 2.0) rxv_clk = ~rxv_clk;
  end
  initial begin
    #0.7;
    forever #(REGISTER_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // unknown outputs
  bit checking = 0;
  bit data_seen[2] = '{0, 0};
  int errors = 0;
  int symbols[2] = '{0, 0};
  int acks = 0;

  int unknown_count[string];
  real unknown_last[string];

  function automatic void unknown(string name, string value);
    errors++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("ERROR: %0.3f ns: %s is %s", $realtime, name, value);
    end
    unknown_count[name]++;
    unknown_last[name] = $realtime;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(dmh_valid)) unknown("dmh_valid", $sformatf("%b", dmh_valid));
      if ($isunknown(dmv_valid)) unknown("dmv_valid", $sformatf("%b", dmv_valid));
      if (dmh_valid === 1'b1) data_seen[0] = 1;
      if (dmv_valid === 1'b1) data_seen[1] = 1;
      if (data_seen[0] && $isunknown(dmh_data)) unknown("dmh_data", $sformatf("%h", dmh_data));
      if (data_seen[1] && $isunknown(dmv_data)) unknown("dmv_data", $sformatf("%h", dmv_data));
      for (int chain = 0; chain < $bits(scan_out); chain++) begin
        if ($isunknown(scan_out[chain])) unknown($sformatf("scan_out[%0d]", chain), $sformatf("%b", scan_out[chain]));
      end
      symbols[0] += dmh_valid === 1'b1;
      symbols[1] += dmv_valid === 1'b1;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%b", reg_ack));
      else if (reg_ack && $isunknown(reg_rdata)) unknown("reg_rdata", $sformatf("%h", reg_rdata));
      acks += reg_ack === 1'b1;
    end
  end

  // register port
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited;
    @(negedge reg_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("ERROR: %0.3f ns: no answer to %s of %h", $realtime, write ? "a write" : "a read", address);
    end
    result = reg_rdata;
    reg_req = 0;
    reg_write = 0;
    @(negedge reg_clk);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] result);
    access(0, address, 0, result);
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  // symbols on the 16-QAM grid, so that the error power stays low and the directions join
  function automatic logic [15:0] level();
    return 16'(($urandom_range(0, 3) * 2 - 3) * 8192);
  endfunction

  function automatic logic [63:0] word();
    return {level(), level(), level(), level()};
  endfunction

  bit streaming = 0;
  int phase[2] = '{0, 0};

  always @(negedge rxh_clk) begin
    rxh_valid <= streaming && phase[0] == 0;
    rxh_data <= word();
    phase[0] <= (phase[0] + 1) % 3;
  end

  always @(negedge rxv_clk) begin
    rxv_valid <= streaming && phase[1] == 0;
    rxv_data <= word();
    phase[1] <= (phase[1] + 1) % 3;
  end

  task automatic wait_symbols(input int count);
    int target[2];
    target = '{symbols[0] + count, symbols[1] + count};
    fork
      wait (symbols[0] >= target[0] && symbols[1] >= target[1]);
      #(count * 400.0);
    join_any
    disable fork;
  endtask

  // reset, configuration, a join of both directions and a return to bypass
  initial begin
    logic [31:0] value;
    int taps;
    bit joined;
    #CHECK_START checking = 1;

    #350;
    @(negedge reg_clk);
    reg_rst_n = 1;
    core_rst_n = 1;
    #100;
    rxh_rst_n = 1;
    rxv_rst_n = 1;
    repeat (4) @(negedge rxv_clk);
    streaming = 1;

    read_word(ADDRESS_ID, value);
    read_word(ADDRESS_BUILD, value);
    taps = $isunknown(value[7:0]) || value[7:0] > 16 ? 16 : value[7:0];
    for (int direction = 0; direction < 2; direction++) begin
      for (int tap = 0; tap < taps; tap++) write_word(ADDRESS_TAP_STORE | 16'(direction << 7) | 16'(tap), 0);
    end
    write_word(ADDRESS_CONTROL, 0);

    wait_symbols(RUN_SYMBOLS);
    joined = 1;
    for (int direction = 0; direction < 2; direction++) begin
      read_word(ADDRESS_STATE + 16'(direction), value);
      $display("%s state %h", direction ? "V" : "H", value);
      if (value[1:0] !== 2'b00) joined = 0;
      read_word(ADDRESS_ERROR_POWER + 16'(direction), value);
      read_word(ADDRESS_SYMBOLS + 16'(direction), value);
    end

    write_word(ADDRESS_CONTROL, 3);
    wait_symbols(BYPASS_SYMBOLS);
    read_word(ADDRESS_EVENTS, value);

    foreach (unknown_count[name])
      $display("%s unknown %0d times, last at %0.3f ns", name, unknown_count[name], unknown_last[name]);
    $display("%0d H and %0d V symbols, %0d register answers, %0d unknown values", symbols[0], symbols[1], acks, errors);
    if (symbols[0] < RUN_SYMBOLS || symbols[1] < RUN_SYMBOLS || acks < 2 * taps + 10 || !joined) begin
      $error("XCHECK FAIL: too few symbols or answers, or a direction that never joined, to judge");
    end else if (errors > 0) begin
      $error("XCHECK FAIL: %0d unknown values", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #500us;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
