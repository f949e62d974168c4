// ============================================================================
// ring_node.sv
// Register ring node with crossings to clk_core
// ============================================================================
module ring_node
  import ersu_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       clk_ring,
  input  logic       rst_ring,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic       hold,
  input  logic       pkt_idle,
  output cfg_t       cfg,
  output logic       cfg_ready,
  input  status_t    status,
  input  logic       status_update
);

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;

  cfg_t        cfg_snapshot;
  logic        cfg_request;
  logic        cfg_acknowledge_sync;
  status_t     status_snapshot;
  logic        status_request_sync;
  logic        status_acknowledge;

  ring_frame u_ring_frame (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  ring_regs u_ring_regs (
    .clk                  (clk_ring),
    .rst                  (rst_ring),
    .read_address         (read_address),
    .read_data            (read_data),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .cfg_snapshot         (cfg_snapshot),
    .cfg_request          (cfg_request),
    .cfg_acknowledge_sync (cfg_acknowledge_sync),
    .status_snapshot      (status_snapshot),
    .status_request_sync  (status_request_sync),
    .status_acknowledge   (status_acknowledge)
  );

  // ---------------------------------------------------------------------------
  // Handshake synchronizers
  // ---------------------------------------------------------------------------
  logic cfg_request_sync;
  logic cfg_acknowledge;
  logic status_request;
  logic status_acknowledge_sync;

  sync_bit u_cfg_request_sync (
    .clk (clk_core),
    .d   (cfg_request),
    .q   (cfg_request_sync)
  );

  sync_bit u_cfg_acknowledge_sync (
    .clk (clk_ring),
    .d   (cfg_acknowledge),
    .q   (cfg_acknowledge_sync)
  );

  sync_bit u_status_request_sync (
    .clk (clk_ring),
    .d   (status_request),
    .q   (status_request_sync)
  );

  sync_bit u_status_acknowledge_sync (
    .clk (clk_core),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  ring_core u_ring_core (
    .clk                     (clk_core),
    .rst                     (rst_core),
    .hold                    (hold),
    .cfg_snapshot            (cfg_snapshot),
    .cfg_request_sync        (cfg_request_sync),
    .cfg_acknowledge         (cfg_acknowledge),
    .pkt_idle                (pkt_idle),
    .cfg                     (cfg),
    .cfg_ready               (cfg_ready),
    .status                  (status),
    .status_update           (status_update),
    .status_snapshot         (status_snapshot),
    .status_request          (status_request),
    .status_acknowledge_sync (status_acknowledge_sync)
  );

endmodule
