// ============================================================================
// viterbi_pointer.sv
// One traceback pointer over the three decision banks
// ============================================================================
module viterbi_pointer (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             start_regular,
  input  logic             start_final,
  input  logic [1:0]       start_bank,
  input  logic [6:0]       start_address,
  input  logic             start_first,
  input  logic             start_siga,
  input  logic             step,
  input  logic             drop,
  input  logic             abandon,
  input  logic [1:0]       low_bank,
  input  logic [6:0]       low_address,
  input  logic [2:0][63:0] rdata,
  output logic             read,
  output logic [1:0]       read_bank,
  output logic [6:0]       read_address,
  output logic             depth_reached,
  output logic             busy,
  output logic             final_busy,
  output logic             emit,
  output logic             emit_bit,
  output logic             emit_final,
  output logic             done,
  output logic             done_final,
  output logic             tag_first,
  output logic             tag_siga
);

  localparam int DEPTH     = ersu_pkg::TB_DEPTH;
  localparam int READS     = ersu_pkg::TB_DEPTH + ersu_pkg::TB_BLOCK;
  localparam int TAIL_BITS = 6;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  logic       active;
  logic       final_mode;
  logic [7:0] reads;
  logic [1:0] bank;
  logic [6:0] address;
  logic       last_read;
  logic       dropped;
  logic [1:0] bank_below;

  assign read          = active && step;
  assign read_bank     = bank;
  assign read_address  = address;
  assign depth_reached = read && !final_mode && reads == 8'(DEPTH);
  assign last_read     = final_mode ? (bank == low_bank && address == low_address) : reads == 8'(READS - 1);
  assign dropped       = drop && !final_mode && reads < 8'(DEPTH);
  assign bank_below    = bank == 2'd0 ? 2'd2 : bank - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (!hold) begin
      if (start_regular || start_final) begin
        active <= 1'b1;
      end else if ((read && (last_read || dropped)) || (abandon && !final_mode)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (start_regular || start_final) begin
        final_mode <= start_final;
        reads      <= 8'd0;
        bank       <= start_bank;
        address    <= start_address;
        tag_first  <= start_first;
        tag_siga   <= start_siga;
      end else if (read) begin
        reads   <= reads + 8'd1;
        address <= address - 7'd1;
        if (address == 7'd0) begin
          bank <= bank_below;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data side, one cycle after each read
  // ---------------------------------------------------------------------------
  logic        pending;
  logic        pending_emit;
  logic        pending_last;
  logic [1:0]  pending_bank;
  logic [5:0]  state;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (!hold) begin
      pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && read) begin
      pending_bank <= bank;
      pending_emit <= final_mode ? reads >= 8'(TAIL_BITS) : reads >= 8'(DEPTH);
      pending_last <= last_read;
    end
  end

  assign word = rdata[pending_bank];

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (start_regular || start_final) begin
        state <= 6'd0;
      end else if (pending) begin
        state <= {word[state], state[5:1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoded bits, newest step first
  // ---------------------------------------------------------------------------
  assign busy       = active || pending;
  assign final_busy = final_mode && busy;
  assign emit       = pending && pending_emit;
  assign emit_bit   = state[0];
  assign emit_final = final_mode;
  assign done       = pending && pending_last && !final_mode;
  assign done_final = pending && pending_last && final_mode;

endmodule
