// ============================================================================
// ring_frame.sv
// Ring port registers and frame handling
// ============================================================================
module ring_frame (
  input  logic        clk,
  input  logic        rst,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [7:0]  read_address,
  input  logic [15:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [15:0] write_data
);

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  // ---------------------------------------------------------------------------
  // Input port register and beat position
  // ---------------------------------------------------------------------------
  logic       in_valid;
  logic [7:0] in_data;
  logic [1:0] beat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid   <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      in_valid <= ring_in_valid;
      if (in_valid) begin
        beat_count <= beat_count + 2'd1;
      end else begin
        beat_count <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Frame decode
  // ---------------------------------------------------------------------------
  logic       header_beat;
  logic       address_beat;
  logic       high_beat;
  logic       low_beat;
  logic [1:0] header_op;
  logic [5:0] header_hops;
  logic       header_request;
  logic       execute;
  logic       execute_write;
  logic [7:0] address;
  logic [7:0] data_high;
  logic [15:0] read_value;

  assign header_beat    = in_valid && beat_count == 2'd0;
  assign address_beat   = in_valid && beat_count == 2'd1;
  assign high_beat      = in_valid && beat_count == 2'd2;
  assign low_beat       = in_valid && beat_count == 2'd3;
  assign header_op      = in_data[7:6];
  assign header_hops    = in_data[5:0];
  assign header_request = header_op == OP_WRITE || header_op == OP_READ;

  // The read value is captured once, at the address beat, so that both data
  // bytes come from one copy even if a status transfer lands in between
  always_ff @(posedge clk) begin
    if (rst) begin
      execute       <= 1'b0;
      execute_write <= 1'b0;
    end else if (header_beat) begin
      execute       <= header_request && header_hops == 6'd0;
      execute_write <= header_op == OP_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (address_beat) begin
      address    <= in_data;
      read_value <= read_data;
    end
    if (high_beat) begin
      data_high <= in_data;
    end
  end

  assign read_address = in_data;

  // ---------------------------------------------------------------------------
  // Register write on the last beat
  // ---------------------------------------------------------------------------
  assign write_enable  = low_beat && execute && execute_write;
  assign write_address = address;
  assign write_data    = {data_high, in_data};

  // ---------------------------------------------------------------------------
  // Output beat
  // ---------------------------------------------------------------------------
  logic [7:0] out_beat;
  logic       out_valid;

  always_comb begin
    out_beat = in_data;
    if (header_beat && header_request) begin
      if (header_hops == 6'd0) begin
        out_beat = {OP_RESPONSE, 6'd0};
      end else begin
        out_beat = {header_op, header_hops - 6'd1};
      end
    end else if (high_beat && execute && !execute_write) begin
      out_beat = read_value[15:8];
    end else if (low_beat && execute && !execute_write) begin
      out_beat = read_value[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      out_valid     <= in_valid;
      ring_out_data <= out_beat;
    end
  end

  assign ring_out_valid = out_valid & !rst;

endmodule
