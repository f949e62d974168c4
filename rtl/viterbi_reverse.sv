// ============================================================================
// viterbi_reverse.sv
// Bit order restore for traceback blocks
// ============================================================================
module viterbi_reverse (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic emit,
  input  logic emit_bit,
  input  logic emit_final,
  input  logic block_done,
  input  logic final_done,
  input  logic final_busy,
  input  logic tag_first,
  input  logic tag_siga,
  output logic stack_empty,
  output logic dec_valid,
  output logic dec_bit,
  output logic dec_first,
  output logic dec_last,
  output logic dec_siga
);

  // The final traceback covers at most 224 steps, of which the first six
  // are tail bits.
  localparam int BLOCK = ersu_pkg::TB_BLOCK;
  localparam int STACK = 218;

  // ---------------------------------------------------------------------------
  // Regular blocks
  // ---------------------------------------------------------------------------
  // Bits arrive newest step first. After 64 bits the oldest step is in bit 0
  // and the block moves to the output register, which shifts it out.
  logic [BLOCK-2:0] collect;
  logic [BLOCK-1:0] collect_next;
  logic [BLOCK-1:0] block;
  logic [6:0]       block_count;
  logic             block_first;
  logic             block_siga;
  logic             block_out;

  assign collect_next = {collect, emit_bit};
  assign block_out    = block_count != 7'd0;

  always_ff @(posedge clk) begin
    if (!hold && emit && !emit_final) begin
      collect <= collect_next[BLOCK-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= 7'd0;
    end else if (!hold) begin
      if (block_done) begin
        block_count <= 7'(BLOCK);
      end else if (block_out) begin
        block_count <= block_count - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (block_done) begin
        block       <= collect_next;
        block_first <= tag_first;
        block_siga  <= tag_siga;
      end else if (block_out) begin
        block       <= block >> 1;
        block_first <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Final traceback stack
  // ---------------------------------------------------------------------------
  logic [STACK-1:0] stack;
  logic [7:0]       stack_count;
  logic             push;
  logic             pop;
  logic             stack_first;
  logic             stack_siga;

  assign push        = emit && emit_final;
  assign pop         = stack_count != 8'd0 && !final_busy && !block_out && !block_done;
  assign stack_empty = stack_count == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stack_count <= 8'd0;
    end else if (!hold) begin
      if (push) begin
        stack_count <= stack_count + 8'd1;
      end else if (pop) begin
        stack_count <= stack_count - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (push) begin
        stack <= {stack[STACK-2:0], emit_bit};
      end else if (pop) begin
        stack <= stack >> 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (final_done) begin
        stack_first <= tag_first;
        stack_siga  <= tag_siga;
      end else if (pop) begin
        stack_first <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoded bit register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_bit   <= 1'b0;
      dec_first <= 1'b0;
      dec_last  <= 1'b0;
      dec_siga  <= 1'b0;
    end else if (!hold) begin
      dec_valid <= block_out || pop;
      dec_bit   <= block_out ? block[0] : stack[0];
      dec_first <= block_out ? block_first : pop && stack_first;
      dec_last  <= pop && stack_count == 8'd1;
      dec_siga  <= block_out ? block_siga : stack_siga;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A block may replace the output register only as its last bit leaves, and
  // never while the stack still holds the previous codeword.
  always @(posedge clk) begin
    if (!rst && !hold) begin
      assert (!(block_done && block_count > 7'd1));
      assert (!(block_done && !stack_empty));
      assert (!(push && stack_count == 8'(STACK)));
    end
  end

endmodule
