// ============================================================================
// ring_core.sv
// Core-side configuration shadow and status snapshot
// ============================================================================
module ring_core
  import ersu_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    hold,

  input  cfg_t    cfg_snapshot,
  input  logic    cfg_request_sync,
  output logic    cfg_acknowledge,
  input  logic    pkt_idle,
  output cfg_t    cfg,
  output logic    cfg_ready,

  input  status_t status,
  input  logic    status_update,
  output status_t status_snapshot,
  output logic    status_request,
  input  logic    status_acknowledge_sync
);

  // The snapshot is copied this many cycles after the synchronized request,
  // to leave margin beyond the bounded delay of the snapshot wires
  localparam int CFG_WAIT = 2;

  // The shadow is applied after the front end has been idle this many
  // unheld cycles, so that the last tones of a packet leave the demapper
  // first. A held cycle does not count, because the hold freezes those tones.
  localparam int CFG_DRAIN = 63;

  // ---------------------------------------------------------------------------
  // Configuration handshake
  // ---------------------------------------------------------------------------
  logic [1:0] wait_count;
  logic       cfg_load;
  cfg_t       shadow;

  assign cfg_load = cfg_request_sync && !cfg_acknowledge && wait_count == 2'(CFG_WAIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count      <= 2'd0;
      cfg_acknowledge <= 1'b0;
      shadow          <= CFG_DEFAULT;
    end else begin
      if (cfg_load) begin
        wait_count      <= 2'd0;
        cfg_acknowledge <= 1'b1;
        shadow          <= cfg_snapshot;
      end else if (cfg_request_sync && !cfg_acknowledge) begin
        wait_count <= wait_count + 2'd1;
      end else if (!cfg_request_sync) begin
        wait_count      <= 2'd0;
        cfg_acknowledge <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration apply
  // ---------------------------------------------------------------------------
  logic [5:0] idle_count;
  logic       drained;

  assign drained = idle_count == 6'(CFG_DRAIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 6'd0;
    end else if (!pkt_idle) begin
      idle_count <= 6'd0;
    end else if (!drained && !hold) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  // The first transfer after a core reset is applied at once
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg       <= CFG_DEFAULT;
      cfg_ready <= 1'b0;
    end else if (cfg_load && !cfg_ready) begin
      cfg       <= cfg_snapshot;
      cfg_ready <= 1'b1;
    end else if (drained && cfg_ready) begin
      cfg <= shadow;
    end
  end

  // ---------------------------------------------------------------------------
  // Status handshake
  // ---------------------------------------------------------------------------
  logic status_pending;
  logic status_start;

  assign status_start = status_pending && !status_request && !status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_pending <= status_update | (status_pending & !status_start);
      if (status_start) begin
        status_request <= 1'b1;
      end else if (status_request && status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
    end
  end

  // The snapshot has no reset, so that a core reset cannot change it while
  // the ring side may still be copying it
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_snapshot <= status;
    end
  end

endmodule
