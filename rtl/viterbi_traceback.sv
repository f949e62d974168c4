// ============================================================================
// viterbi_traceback.sv
// Decision writes, traceback pointers and bank ports
// ============================================================================
module viterbi_traceback (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             advance,
  input  logic             advance_first,
  input  logic             advance_last,
  input  logic             siga,
  input  logic [63:0]      decision,
  input  logic             stack_empty,
  output logic [2:0]       tb_ce,
  output logic [2:0]       tb_we,
  output logic [2:0][6:0]  tb_addr,
  output logic [2:0][63:0] tb_wdata,
  input  logic [2:0][63:0] tb_rdata,
  output logic             emit,
  output logic             emit_bit,
  output logic             emit_final,
  output logic             block_done,
  output logic             final_done,
  output logic             final_busy,
  output logic             tag_first,
  output logic             tag_siga
);

  // Codeword step n is at position 16 + n, so that the pointer started at
  // n = 176 decodes steps 0 to 63 and every start falls on a position that
  // is a multiple of 64.
  localparam logic [6:0] BASE_ADDRESS  = 7'd16;
  localparam logic [7:0] FIRST_POINTER = 8'd176;

  // ---------------------------------------------------------------------------
  // Write position, set one cycle ahead of the write
  // ---------------------------------------------------------------------------
  logic [1:0] next_bank;
  logic [6:0] next_address;
  logic [7:0] next_count;
  logic       write_valid;
  logic       write_last;
  logic [1:0] write_bank;
  logic [6:0] write_address;
  logic [7:0] write_count;

  always_comb begin
    next_bank    = write_bank;
    next_address = write_address + 7'd1;
    next_count   = write_count == FIRST_POINTER ? FIRST_POINTER : write_count + 8'd1;
    if (write_address == 7'd127) begin
      next_bank = write_bank == 2'd2 ? 2'd0 : write_bank + 2'd1;
    end
    if (advance_first) begin
      next_bank    = 2'd0;
      next_address = BASE_ADDRESS;
      next_count   = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (!hold) begin
      write_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && advance) begin
      write_last    <= advance_last;
      write_bank    <= next_bank;
      write_address <= next_address;
      write_count   <= next_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer starts
  // ---------------------------------------------------------------------------
  // A pointer starts 65 steps behind a write at a multiple of 64, which is
  // always the last or the middle entry of the bank below the writer.
  logic       start;
  logic       slot;
  logic       started;
  logic [1:0] start_bank;
  logic [6:0] start_address;

  assign start         = advance && next_address[5:0] == 6'd0 && next_count == FIRST_POINTER && !advance_last;
  assign start_bank    = next_bank == 2'd0 ? 2'd2 : next_bank - 2'd1;
  assign start_address = {next_address[6], 6'd63};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else if (!hold && start) begin
      slot <= !slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (advance && advance_first) begin
        started <= 1'b0;
      end else if (start) begin
        started <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Codeword end
  // ---------------------------------------------------------------------------
  // The final traceback starts from state 0 at the last step once the kept
  // pointer has finished and the previous codeword has left the stack. It
  // reads down to the first step that no kept pointer decodes.
  logic       end_phase;
  logic [1:0] last_bank;
  logic [6:0] last_address;
  logic [1:0] low_bank;
  logic [6:0] low_address;
  logic       any_block;
  logic       start_final;
  logic       step;
  logic       drop;
  logic       abandon;
  logic [1:0] busy;
  logic [1:0] read;
  logic [1:0] read_bank [2];
  logic [6:0] read_address [2];
  logic [1:0] depth_reached;
  logic [1:0] low_bank_next;
  logic [6:0] low_address_next;
  logic       depth_any;
  logic       depth_slot;

  assign step        = write_valid || end_phase;
  assign drop        = write_valid && write_last;

  // A codeword normally ends with every pointer idle. A regular pointer that
  // is still active at the next codeword's first step belongs to a codeword
  // given up without its last step, and stops there with no further bit.
  assign abandon     = advance && advance_first;
  assign start_final = end_phase && busy == 2'b00 && stack_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_phase <= 1'b0;
    end else if (!hold) begin
      if (drop) begin
        end_phase <= 1'b1;
      end else if (final_done) begin
        end_phase <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold && drop) begin
      last_bank    <= write_bank;
      last_address <= write_address;
    end
  end

  assign depth_any        = depth_reached != 2'b00;
  assign depth_slot       = depth_reached[1];
  assign low_address_next = read_address[depth_slot] + 7'd1;
  assign low_bank_next    = read_address[depth_slot] != 7'd127 ? read_bank[depth_slot]
                          : read_bank[depth_slot] == 2'd2 ? 2'd0 : read_bank[depth_slot] + 2'd1;

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (advance && advance_first) begin
        low_bank    <= 2'd0;
        low_address <= BASE_ADDRESS;
        any_block   <= 1'b0;
      end else if (depth_any) begin
        low_bank    <= low_bank_next;
        low_address <= low_address_next;
        any_block   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  // Pointer 0 also runs the final traceback.
  logic [1:0]       pointer_final_busy;
  logic [1:0]       pointer_emit;
  logic [1:0]       pointer_bit;
  logic [1:0]       pointer_final;
  logic [1:0]       pointer_done;
  logic [1:0]       pointer_done_final;
  logic [1:0]       pointer_first;
  logic [1:0]       pointer_siga;

  viterbi_pointer u_pointer0 (
    .clk           (clk),
    .rst           (rst),
    .hold          (hold),
    .start_regular (start && slot == 1'b0),
    .start_final   (start_final),
    .start_bank    (start_final ? last_bank : start_bank),
    .start_address (start_final ? last_address : start_address),
    .start_first   (start_final ? !any_block : !started),
    .start_siga    (siga),
    .step          (step),
    .drop          (drop),
    .abandon       (abandon),
    .low_bank      (low_bank),
    .low_address   (low_address),
    .rdata         (tb_rdata),
    .read          (read[0]),
    .read_bank     (read_bank[0]),
    .read_address  (read_address[0]),
    .depth_reached (depth_reached[0]),
    .busy          (busy[0]),
    .final_busy    (pointer_final_busy[0]),
    .emit          (pointer_emit[0]),
    .emit_bit      (pointer_bit[0]),
    .emit_final    (pointer_final[0]),
    .done          (pointer_done[0]),
    .done_final    (pointer_done_final[0]),
    .tag_first     (pointer_first[0]),
    .tag_siga      (pointer_siga[0])
  );

  viterbi_pointer u_pointer1 (
    .clk           (clk),
    .rst           (rst),
    .hold          (hold),
    .start_regular (start && slot == 1'b1),
    .start_final   (1'b0),
    .start_bank    (start_bank),
    .start_address (start_address),
    .start_first   (!started),
    .start_siga    (siga),
    .step          (step),
    .drop          (drop),
    .abandon       (abandon),
    .low_bank      (low_bank),
    .low_address   (low_address),
    .rdata         (tb_rdata),
    .read          (read[1]),
    .read_bank     (read_bank[1]),
    .read_address  (read_address[1]),
    .depth_reached (depth_reached[1]),
    .busy          (busy[1]),
    .final_busy    (pointer_final_busy[1]),
    .emit          (pointer_emit[1]),
    .emit_bit      (pointer_bit[1]),
    .emit_final    (pointer_final[1]),
    .done          (pointer_done[1]),
    .done_final    (pointer_done_final[1]),
    .tag_first     (pointer_first[1]),
    .tag_siga      (pointer_siga[1])
  );

  // ---------------------------------------------------------------------------
  // Decoded bit stream
  // ---------------------------------------------------------------------------
  logic emit_slot;

  assign emit_slot  = pointer_emit[1] || pointer_done[1];
  assign emit       = pointer_emit != 2'b00;
  assign emit_bit   = pointer_bit[emit_slot];
  assign emit_final = pointer_final[emit_slot];
  assign block_done = pointer_done != 2'b00;
  assign final_done = pointer_done_final[0];
  assign final_busy = pointer_final_busy[0];
  assign tag_first  = pointer_first[emit_slot];
  assign tag_siga   = pointer_siga[emit_slot];

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------
  logic [2:0] write_hit;
  logic [2:0] read_hit [2];

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    assign write_hit[bank]   = write_valid && write_bank == 2'(bank);
    assign read_hit[0][bank] = read[0] && read_bank[0] == 2'(bank);
    assign read_hit[1][bank] = read[1] && read_bank[1] == 2'(bank);
    assign tb_ce[bank]       = write_hit[bank] || read_hit[0][bank] || read_hit[1][bank];
    assign tb_we[bank]       = write_hit[bank];
    assign tb_addr[bank]     = write_hit[bank] ? write_address : read_hit[0][bank] ? read_address[0] : read_address[1];
    assign tb_wdata[bank]    = decision;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The writer and both pointers must always be in three different banks.
  always @(posedge clk) begin
    if (!rst && !hold) begin
      assert (32'(write_hit[0]) + 32'(read_hit[0][0]) + 32'(read_hit[1][0]) <= 1);
      assert (32'(write_hit[1]) + 32'(read_hit[0][1]) + 32'(read_hit[1][1]) <= 1);
      assert (32'(write_hit[2]) + 32'(read_hit[0][2]) + 32'(read_hit[1][2]) <= 1);
      assert (!(start && busy[slot]));
      assert (pointer_emit != 2'b11);
      assert (!pointer_final_busy[1] && !pointer_done_final[1]);
    end
  end

endmodule
