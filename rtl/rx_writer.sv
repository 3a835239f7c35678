module rx_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] data,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic [9:0]  write_pointer_gray
);

  logic        valid_q;
  logic [63:0] data_q;
  logic [9:0]  pointer_q;
  logic [9:0]  pointer_next;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data;
  end

  // buffer write
  assign write_enable = valid_q;
  assign write_address = pointer_q[8:0];
  assign write_data = data_q;

  // write pointer
  assign pointer_next = pointer_q + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
      write_pointer_gray <= '0;
    end else if (valid_q) begin
      pointer_q <= pointer_next;
      write_pointer_gray <= pointer_next ^ (pointer_next >> 1);
    end
  end

endmodule
