// ============================================================================
// ersu_rx_saturation_preset.sv
// Packet counter preset for the RTL
// ============================================================================
`timescale 1ps / 1ps

module saturation_preset;

  logic [15:0] start = '0;

  // The counters are variables, so each keeps the forced value after the
  // release until its next packet
  task load(input int counter, input logic [15:0] value);
    start = value;
    case (counter)
      0:       force ersu_rx_saturation_tb.dut.u_format_ctrl.count_ok = start;
      1:       force ersu_rx_saturation_tb.dut.u_format_ctrl.count_not_ersu = start;
      2:       force ersu_rx_saturation_tb.dut.u_format_ctrl.count_crc_fail = start;
      default: force ersu_rx_saturation_tb.dut.u_format_ctrl.count_unsupported = start;
    endcase
    #1;
    case (counter)
      0:       release ersu_rx_saturation_tb.dut.u_format_ctrl.count_ok;
      1:       release ersu_rx_saturation_tb.dut.u_format_ctrl.count_not_ersu;
      2:       release ersu_rx_saturation_tb.dut.u_format_ctrl.count_crc_fail;
      default: release ersu_rx_saturation_tb.dut.u_format_ctrl.count_unsupported;
    endcase
  endtask

endmodule
