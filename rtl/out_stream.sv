// ============================================================================
// out_stream.sv
// Descrambler, byte packing and MAC output skid
// ============================================================================
module out_stream (
  input  logic       clk,
  input  logic       rst,
  input  logic       hold,

  input  logic       dec_valid,
  input  logic       dec_bit,
  input  logic       dec_first,
  input  logic       dec_last,
  input  logic       dec_siga,

  output logic [7:0] mac_tdata,
  output logic       mac_tvalid,
  input  logic       mac_tready,
  output logic       mac_tlast,

  output logic       back_wait
);

  // ---------------------------------------------------------------------------
  // Descrambler and SERVICE field
  // ---------------------------------------------------------------------------
  logic       data_valid;
  logic [4:0] position;
  logic [4:0] service_count;
  logic       in_service;
  logic [6:0] scrambler;
  logic       scrambler_bit;
  logic       data_bit;

  assign data_valid = dec_valid & !dec_siga;
  assign position   = dec_first ? 5'd0 : service_count;
  assign in_service = position < 5'd16;

  // SERVICE bits 0..6 are zero before scrambling, so the received bits are
  // the scrambler output itself and load the state directly
  assign scrambler_bit = (position < 5'd7) ? dec_bit : (scrambler[6] ^ scrambler[3]);
  assign data_bit      = dec_bit ^ scrambler_bit;

  // ---------------------------------------------------------------------------
  // Byte packing, least significant bit first
  // ---------------------------------------------------------------------------
  logic [7:0] byte_bits;
  logic [2:0] byte_count;
  logic       byte_valid;
  logic       end_valid;

  // A data codeword that is still open when the first HE-SIG-A bit of the
  // next packet arrives belongs to a given-up packet. That bit ends it, so
  // the held byte leaves with mac_tlast.
  always_ff @(posedge clk) begin
    if (rst) begin
      service_count <= 5'd0;
      byte_count    <= 3'd0;
      byte_valid    <= 1'b0;
      end_valid     <= 1'b0;
    end else if (!hold) begin
      byte_valid <= 1'b0;
      end_valid  <= dec_valid & dec_siga & dec_first;
      if (data_valid) begin
        end_valid <= dec_last;
        if (in_service) begin
          service_count <= position + 5'd1;
          byte_count    <= 3'd0;
        end else begin
          byte_count <= byte_count + 3'd1;
          byte_valid <= byte_count == 3'd7;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && data_valid) begin
      scrambler <= {scrambler[5:0], scrambler_bit};
      if (!in_service) begin
        byte_bits <= {data_bit, byte_bits[7:1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Last byte lookahead
  // ---------------------------------------------------------------------------
  // A byte is held back until the next byte completes or the codeword ends,
  // because only then is it known whether it carries mac_tlast. When the
  // last bit also completes a byte, the two bytes leave in successive cycles.
  logic [7:0] held_data;
  logic       held_valid;
  logic       closing;
  logic       closing_active;
  logic       push;
  logic       push_last;
  logic       push_enable;

  assign closing_active = end_valid | closing;
  assign push           = held_valid & (byte_valid | closing_active);
  assign push_last      = !byte_valid;
  assign push_enable    = push & !hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      closing    <= 1'b0;
    end else if (!hold) begin
      if (byte_valid) begin
        held_valid <= 1'b1;
        closing    <= end_valid;
      end else if (closing_active) begin
        held_valid <= 1'b0;
        closing    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && byte_valid) begin
      held_data <= byte_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Output skid
  // ---------------------------------------------------------------------------
  // The head entry is the MAC port register. The skid keeps running through
  // the hold, and mac_tready reaches only the skid's own flops in its cycle.
  // Two entries suffice because bytes arrive at least one cycle apart and the
  // registered ready raises the hold before a third byte can follow.
  logic       head_valid;
  logic       spare_valid;
  logic [7:0] head_data;
  logic       head_last;
  logic [7:0] spare_data;
  logic       spare_last;
  logic       ready_q;
  logic       pop;

  assign pop = head_valid & mac_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      head_data   <= 8'd0;
      head_last   <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      ready_q <= mac_tready;
      if (pop || !head_valid) begin
        if (spare_valid) begin
          head_valid  <= 1'b1;
          head_data   <= spare_data;
          head_last   <= spare_last;
          spare_valid <= push_enable;
        end else begin
          head_valid <= push_enable;
          if (push_enable) begin
            head_data <= held_data;
            head_last <= push_last;
          end
        end
      end else if (push_enable) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_enable && head_valid && spare_valid == pop) begin
      spare_data <= held_data;
      spare_last <= push_last;
    end
  end

  // Skid overflow
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push_enable && spare_valid && !pop))
        else $error("out_stream: byte pushed into a full skid");
    end
  end

  // ---------------------------------------------------------------------------
  // MAC port
  // ---------------------------------------------------------------------------
  assign mac_tvalid = head_valid & !rst;
  assign mac_tdata  = head_data;
  assign mac_tlast  = head_last;
  assign back_wait  = head_valid & !ready_q;

endmodule
