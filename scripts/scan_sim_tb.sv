// ===========================================================================
// scan_sim_tb.sv: scan shift bench of the gate-level netlist
// ===========================================================================
`timescale 1ns/1ps

module scan_sim_tb;

  logic        clock   = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // Every clock at 100 MHz
  always #5 clock = !clock;

  // Shift mode, with every functional input low and the resets asserted
  inkster_fhi dut (
    .clk_core   (clock),
    .clk_ref    (clock),
    .clk_cfg    (clock),
    .rst_core_n (1'b0),
    .rst_ref_n  (1'b0),
    .rst_cfg_n  (1'b0),
    .rx_data    ('0),
    .rx_valid   ('0),
    .tx_data    (),
    .tx_valid   (),
    .tx_phase   (),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .ref_sync   (1'b0),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // One stream line is applied and one sample line is written each cycle.
  // scan_in changes and scan_out is sampled at the falling edge.
  initial begin
    string stream_name;
    string samples_name;
    int    stream;
    int    samples;
    int    cycles;

    if (!$value$plusargs("stream=%s", stream_name) || !$value$plusargs("samples=%s", samples_name)) begin
      $fatal(1, "scan_sim_tb: +stream= and +samples= must name files");
    end
    stream  = $fopen(stream_name, "r");
    samples = $fopen(samples_name, "w");
    if (stream == 0 || samples == 0) begin
      $fatal(1, "scan_sim_tb: cannot open %s or %s", stream_name, samples_name);
    end

    cycles = 0;
    while ($fscanf(stream, "%b\n", scan_in) == 1) begin
      @(posedge clock);
      @(negedge clock);
      $fwrite(samples, "%b\n", scan_out);
      cycles++;
    end
    $fclose(samples);
    $display("scan_sim_tb: %0d shift cycles", cycles);
    $finish;
  end

endmodule
