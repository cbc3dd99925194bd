// ===========================================================================
// late_reset_probe.sv: reset flags held out of one reset edge
// ===========================================================================
// A reset tree can reach some flops of a domain one edge after the others.
// The probe models that by keeping a far-reset flag out of its domain's next
// reset for one edge, and for clk_cfg the register request bus too, while
// the toggles take the reset at the first edge.
module late_reset_probe;

  logic [57:0] held_bus;

  initial inkster_fhi_tb.late_probe = 1'b1;

  always @(shared_cdc.request_toggle or shared_cdc.strobe_toggle or shared_cdc.cfg_core_flag
           or shared_cdc.ref_core_flag or shared_cdc.ref_cfg_flag) begin
    inkster_fhi_tb.request_toggle = shared_cdc.request_toggle;
    inkster_fhi_tb.strobe_toggle  = shared_cdc.strobe_toggle;
    inkster_fhi_tb.cfg_flag_now   = shared_cdc.cfg_core_flag;
    inkster_fhi_tb.ref_flags_now  = shared_cdc.ref_core_flag || shared_cdc.ref_cfg_flag;
  end

  always @(negedge shared_cdc.rst_cfg_n) begin
    if (inkster_fhi_tb.late_cfg_flag) begin
      held_bus = shared_cdc.request_bus;
      force shared_cdc.cfg_core_flag = 1'b0;
      force shared_cdc.request_bus   = held_bus;
      @(posedge shared_cdc.clk_cfg);
      @(negedge shared_cdc.clk_cfg);
      release shared_cdc.cfg_core_flag;
      release shared_cdc.request_bus;
    end
  end

  always @(negedge shared_cdc.rst_ref_n) begin
    if (inkster_fhi_tb.late_ref_flags) begin
      force shared_cdc.ref_core_flag = 1'b0;
      force shared_cdc.ref_cfg_flag  = 1'b0;
      @(posedge shared_cdc.clk_ref);
      @(negedge shared_cdc.clk_ref);
      release shared_cdc.ref_core_flag;
      release shared_cdc.ref_cfg_flag;
    end
  end

endmodule

bind shared_cdc late_reset_probe u_late_reset_probe ();
