// ===========================================================================
// xprop_tb.sv: four-state check of control outputs after reset
// ===========================================================================
`timescale 1ns/1ps
module xprop_tb;

  localparam int NUM_LANES = 6;

  logic                    clk_core = 1'b0;
  logic                    clk_ref  = 1'b0;
  logic                    clk_cfg  = 1'b0;
  logic                    rst_core_n;
  logic                    rst_ref_n;
  logic                    rst_cfg_n;
  logic [NUM_LANES*66-1:0] rx_data;
  logic [NUM_LANES-1:0]    rx_valid;
  logic [NUM_LANES*66-1:0] tx_data;
  logic [NUM_LANES-1:0]    tx_valid;
  logic [NUM_LANES*6-1:0]  tx_phase;
  logic                    cfg_req;
  logic                    cfg_write;
  logic [15:0]             cfg_addr;
  logic [31:0]             cfg_wdata;
  logic                    cfg_ack;
  logic [31:0]             cfg_rdata;
  logic                    ref_sync;
  logic [11:0]             scan_out;

  inkster_fhi dut (
    .clk_core   (clk_core),
    .clk_ref    (clk_ref),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_ref_n  (rst_ref_n),
    .rst_cfg_n  (rst_cfg_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_phase   (tx_phase),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .ref_sync   (ref_sync),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  // Clocks
  always #0.48485 clk_core = ~clk_core;
  always #4.06905 clk_ref  = ~clk_ref;
  always #5.0     clk_cfg  = ~clk_cfg;

  // Quiet inputs, resets, then a register read
  int unknown_cycles = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  initial begin
    rx_data   = '0;
    rx_valid  = '0;
    cfg_req   = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    ref_sync  = 1'b0;

    // A run without reset is the check's own failing case
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_ref_n  = 1'b1;
      rst_cfg_n  = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      rst_ref_n  = 1'b0;
      rst_cfg_n  = 1'b0;
    end

    repeat (20) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_ref_n  = 1'b1;
    rst_cfg_n  = 1'b1;

    // Outputs are judged from a few cycles after the release
    repeat (4) @(posedge clk_cfg);
    checking = 1'b1;

    @(negedge clk_cfg);
    cfg_req  = 1'b1;
    cfg_addr = 16'h0000;
    repeat (400) begin
      @(negedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        cfg_req = 1'b0;
      end
    end

    checking = 1'b0;
    $display("XPROP checked %0d clk_core cycles, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (checked_cycles == 0 || unknown_cycles != 0) begin
      $display("XPROP FAIL");
      $fatal(1, "control output unknown after reset");
    end
    $display("XPROP PASS");
    $finish;
  end

  // Control outputs after reset
  always @(posedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(tx_valid) || $isunknown(tx_phase) || $isunknown(cfg_ack) || $isunknown(scan_out)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("XPROP unknown at %0t: tx_valid %b cfg_ack %b", $time, tx_valid, cfg_ack);
        end
      end
    end
  end

endmodule
