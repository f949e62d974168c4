// ============================================================================
// ersu_rx.sv
// 802.11ax ER SU receiver, top level
// ============================================================================
module ersu_rx
  import ersu_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        fft_valid,
  output logic        fft_ready,
  input  logic [95:0] fft_data,
  input  logic [7:0]  fft_index,
  input  logic        fft_first,
  input  logic        fft_last,
  output logic        fft_fmt_valid,
  output logic        fft_fmt_drop,
  output logic        fft_fmt_ru106,
  output logic [1:0]  fft_fmt_gi_ltf,

  output logic [7:0]  mac_tdata,
  output logic        mac_tvalid,
  input  logic        mac_tready,
  output logic        mac_tlast,

  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst_core;
  logic rst_ring;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst       (rst_ring)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Internal signals
  // ---------------------------------------------------------------------------
  logic             hold;
  logic             front_wait;
  logic             back_wait;

  cfg_t             cfg;
  logic             cfg_ready;
  status_t          status;
  logic             status_update;

  fmt_t             fmt;
  logic             fmt_done;
  logic             fmt_drop;

  logic             pkt_start;
  logic             pkt_end;
  logic             pkt_restart;
  logic             pkt_idle;
  logic             port_boundary;
  logic             soft_free;

  logic             tone_valid;
  tone_info_t       tone_info;
  iq12_t [3:0]      tone_data;

  logic             comb_valid;
  tone_info_t       comb_info;
  iq16_t            comb_z;
  logic [15:0]      comb_gain;

  logic [15:0]      phase_theta;
  logic [23:0]      phase_slope;
  logic             phase_update;

  logic             rot_valid;
  tone_info_t       rot_info;
  iq16_t            rot_z;
  logic [15:0]      rot_gain;

  logic             llr_valid;
  tone_info_t       llr_info;
  logic [5:0]       llr0;
  logic [5:0]       llr1;

  logic             step_need_a;
  logic             step_need_b;
  logic             step_issue;
  logic             step_issue_siga;
  logic             step_valid;
  logic [5:0]       step_llr_a;
  logic [5:0]       step_llr_b;
  logic             step_first;
  logic             step_last;
  logic             step_siga;

  logic             vit_valid;
  logic [5:0]       vit_llr_a;
  logic [5:0]       vit_llr_b;
  logic             vit_first;
  logic             vit_last;
  logic             vit_siga;
  logic             vit_ready;

  logic             dec_valid;
  logic             dec_bit;
  logic             dec_first;
  logic             dec_last;
  logic             dec_siga;

  logic             chan_ce;
  logic             chan_we;
  logic [7:0]       chan_addr;
  logic [127:0]     chan_wdata;
  logic [127:0]     chan_rdata;

  logic             dcm_ce;
  logic             dcm_we;
  logic [6:0]       dcm_addr;
  logic [63:0]      dcm_wdata;
  logic [63:0]      dcm_rdata;

  logic [3:0]       soft_ce;
  logic [3:0]       soft_we;
  logic [3:0][5:0]  soft_addr;
  logic [3:0][27:0] soft_wdata;
  logic [3:0][27:0] soft_rdata;

  logic [2:0]       tb_ce;
  logic [2:0]       tb_we;
  logic [2:0][6:0]  tb_addr;
  logic [2:0][63:0] tb_wdata;
  logic [2:0][63:0] tb_rdata;

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------
  tone_in u_tone_in (
    .clk           (clk_core),
    .rst           (rst_core),
    .hold          (hold),
    .back_wait     (back_wait),
    .fft_valid     (fft_valid),
    .fft_ready     (fft_ready),
    .fft_data      (fft_data),
    .fft_index     (fft_index),
    .fft_first     (fft_first),
    .fft_last      (fft_last),
    .fmt           (fmt),
    .fmt_done      (fmt_done),
    .fmt_drop      (fmt_drop),
    .soft_free     (soft_free),
    .cfg           (cfg),
    .cfg_ready     (cfg_ready),
    .tone_valid    (tone_valid),
    .tone_info     (tone_info),
    .tone_data     (tone_data),
    .front_wait    (front_wait),
    .pkt_start     (pkt_start),
    .pkt_end       (pkt_end),
    .pkt_restart   (pkt_restart),
    .pkt_idle      (pkt_idle),
    .port_boundary (port_boundary)
  );

  chan_est u_chan_est (
    .clk        (clk_core),
    .rst        (rst_core),
    .hold       (hold),
    .tone_valid (tone_valid),
    .tone_info  (tone_info),
    .tone_data  (tone_data),
    .fmt        (fmt),
    .chan_ce    (chan_ce),
    .chan_we    (chan_we),
    .chan_addr  (chan_addr),
    .chan_wdata (chan_wdata),
    .chan_rdata (chan_rdata)
  );

  combiner u_combiner (
    .clk        (clk_core),
    .rst        (rst_core),
    .hold       (hold),
    .tone_valid (tone_valid),
    .tone_info  (tone_info),
    .tone_data  (tone_data),
    .chan_rdata (chan_rdata),
    .comb_valid (comb_valid),
    .comb_info  (comb_info),
    .comb_z     (comb_z),
    .comb_gain  (comb_gain)
  );

  pilot_track u_pilot_track (
    .clk          (clk_core),
    .rst          (rst_core),
    .hold         (hold),
    .cfg          (cfg),
    .fmt          (fmt),
    .comb_valid   (comb_valid),
    .comb_info    (comb_info),
    .comb_z       (comb_z),
    .phase_theta  (phase_theta),
    .phase_slope  (phase_slope),
    .phase_update (phase_update)
  );

  rotator u_rotator (
    .clk          (clk_core),
    .rst          (rst_core),
    .hold         (hold),
    .comb_valid   (comb_valid),
    .comb_info    (comb_info),
    .comb_z       (comb_z),
    .comb_gain    (comb_gain),
    .phase_theta  (phase_theta),
    .phase_slope  (phase_slope),
    .phase_update (phase_update),
    .rot_valid    (rot_valid),
    .rot_info     (rot_info),
    .rot_z        (rot_z),
    .rot_gain     (rot_gain)
  );

  dcm_demap u_dcm_demap (
    .clk       (clk_core),
    .rst       (rst_core),
    .hold      (hold),
    .cfg       (cfg),
    .fmt       (fmt),
    .rot_valid (rot_valid),
    .rot_info  (rot_info),
    .rot_z     (rot_z),
    .rot_gain  (rot_gain),
    .dcm_ce    (dcm_ce),
    .dcm_we    (dcm_we),
    .dcm_addr  (dcm_addr),
    .dcm_wdata (dcm_wdata),
    .dcm_rdata (dcm_rdata),
    .llr_valid (llr_valid),
    .llr_info  (llr_info),
    .llr0      (llr0),
    .llr1      (llr1)
  );

  // ---------------------------------------------------------------------------
  // Back end
  // ---------------------------------------------------------------------------
  deinterleaver u_deinterleaver (
    .clk             (clk_core),
    .rst             (rst_core),
    .hold            (hold),
    .fmt             (fmt),
    .pkt_restart     (pkt_restart),
    .llr_valid       (llr_valid),
    .llr_info        (llr_info),
    .llr0            (llr0),
    .llr1            (llr1),
    .soft_free       (soft_free),
    .soft_e0_ce      (soft_ce[0]),
    .soft_e0_we      (soft_we[0]),
    .soft_e0_addr    (soft_addr[0]),
    .soft_e0_wdata   (soft_wdata[0]),
    .soft_e0_rdata   (soft_rdata[0]),
    .soft_o0_ce      (soft_ce[1]),
    .soft_o0_we      (soft_we[1]),
    .soft_o0_addr    (soft_addr[1]),
    .soft_o0_wdata   (soft_wdata[1]),
    .soft_o0_rdata   (soft_rdata[1]),
    .soft_e1_ce      (soft_ce[2]),
    .soft_e1_we      (soft_we[2]),
    .soft_e1_addr    (soft_addr[2]),
    .soft_e1_wdata   (soft_wdata[2]),
    .soft_e1_rdata   (soft_rdata[2]),
    .soft_o1_ce      (soft_ce[3]),
    .soft_o1_we      (soft_we[3]),
    .soft_o1_addr    (soft_addr[3]),
    .soft_o1_wdata   (soft_wdata[3]),
    .soft_o1_rdata   (soft_rdata[3]),
    .step_need_a     (step_need_a),
    .step_need_b     (step_need_b),
    .vit_ready       (vit_ready),
    .step_issue      (step_issue),
    .step_issue_siga (step_issue_siga),
    .step_valid      (step_valid),
    .step_llr_a      (step_llr_a),
    .step_llr_b      (step_llr_b),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_siga       (step_siga)
  );

  depuncture u_depuncture (
    .clk             (clk_core),
    .rst             (rst_core),
    .hold            (hold),
    .fmt             (fmt),
    .step_issue      (step_issue),
    .step_issue_siga (step_issue_siga),
    .step_need_a     (step_need_a),
    .step_need_b     (step_need_b),
    .step_valid      (step_valid),
    .step_llr_a      (step_llr_a),
    .step_llr_b      (step_llr_b),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_siga       (step_siga),
    .vit_ready       (vit_ready),
    .vit_valid       (vit_valid),
    .vit_llr_a       (vit_llr_a),
    .vit_llr_b       (vit_llr_b),
    .vit_first       (vit_first),
    .vit_last        (vit_last),
    .vit_siga        (vit_siga)
  );

  viterbi u_viterbi (
    .clk       (clk_core),
    .rst       (rst_core),
    .hold      (hold),
    .vit_valid (vit_valid),
    .vit_llr_a (vit_llr_a),
    .vit_llr_b (vit_llr_b),
    .vit_first (vit_first),
    .vit_last  (vit_last),
    .vit_siga  (vit_siga),
    .vit_ready (vit_ready),
    .tb_ce     (tb_ce),
    .tb_we     (tb_we),
    .tb_addr   (tb_addr),
    .tb_wdata  (tb_wdata),
    .tb_rdata  (tb_rdata),
    .dec_valid (dec_valid),
    .dec_bit   (dec_bit),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .dec_siga  (dec_siga)
  );

  format_ctrl u_format_ctrl (
    .clk            (clk_core),
    .rst            (rst_core),
    .hold           (hold),
    .rot_valid      (rot_valid),
    .rot_info       (rot_info),
    .rot_z          (rot_z),
    .dec_valid      (dec_valid),
    .dec_bit        (dec_bit),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_siga       (dec_siga),
    .pkt_start      (pkt_start),
    .pkt_end        (pkt_end),
    .port_boundary  (port_boundary),
    .fmt            (fmt),
    .fmt_done       (fmt_done),
    .fmt_drop       (fmt_drop),
    .fft_fmt_valid  (fft_fmt_valid),
    .fft_fmt_drop   (fft_fmt_drop),
    .fft_fmt_ru106  (fft_fmt_ru106),
    .fft_fmt_gi_ltf (fft_fmt_gi_ltf),
    .status         (status),
    .status_update  (status_update)
  );

  out_stream u_out_stream (
    .clk        (clk_core),
    .rst        (rst_core),
    .hold       (hold),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_siga   (dec_siga),
    .mac_tdata  (mac_tdata),
    .mac_tvalid (mac_tvalid),
    .mac_tready (mac_tready),
    .mac_tlast  (mac_tlast),
    .back_wait  (back_wait)
  );

  hold_ctrl u_hold_ctrl (
    .clk        (clk_core),
    .rst        (rst_core),
    .front_wait (front_wait),
    .back_wait  (back_wait),
    .hold       (hold)
  );

  ring_node u_ring_node (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .hold           (hold),
    .pkt_idle       (pkt_idle),
    .cfg            (cfg),
    .cfg_ready      (cfg_ready),
    .status         (status),
    .status_update  (status_update)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  sram_256x128 chan_ram (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (chan_ce),
    .we    (chan_we),
    .addr  (chan_addr),
    .wdata (chan_wdata),
    .rdata (chan_rdata)
  );

  sram_128x64 dcm_ram (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (dcm_ce),
    .we    (dcm_we),
    .addr  (dcm_addr),
    .wdata (dcm_wdata),
    .rdata (dcm_rdata)
  );

  sram_64x28 soft_ram_e0 (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (soft_ce[0]),
    .we    (soft_we[0]),
    .addr  (soft_addr[0]),
    .wdata (soft_wdata[0]),
    .rdata (soft_rdata[0])
  );

  sram_64x28 soft_ram_o0 (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (soft_ce[1]),
    .we    (soft_we[1]),
    .addr  (soft_addr[1]),
    .wdata (soft_wdata[1]),
    .rdata (soft_rdata[1])
  );

  sram_64x28 soft_ram_e1 (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (soft_ce[2]),
    .we    (soft_we[2]),
    .addr  (soft_addr[2]),
    .wdata (soft_wdata[2]),
    .rdata (soft_rdata[2])
  );

  sram_64x28 soft_ram_o1 (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (soft_ce[3]),
    .we    (soft_we[3]),
    .addr  (soft_addr[3]),
    .wdata (soft_wdata[3]),
    .rdata (soft_rdata[3])
  );

  sram_128x64 tb_ram0 (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (tb_ce[0]),
    .we    (tb_we[0]),
    .addr  (tb_addr[0]),
    .wdata (tb_wdata[0]),
    .rdata (tb_rdata[0])
  );

  sram_128x64 tb_ram1 (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (tb_ce[1]),
    .we    (tb_we[1]),
    .addr  (tb_addr[1]),
    .wdata (tb_wdata[1]),
    .rdata (tb_rdata[1])
  );

  sram_128x64 tb_ram2 (
    .clk   (clk_core),
    .hold  (hold),
    .ce    (tb_ce[2]),
    .we    (tb_we[2]),
    .addr  (tb_addr[2]),
    .wdata (tb_wdata[2]),
    .rdata (tb_rdata[2])
  );

endmodule
