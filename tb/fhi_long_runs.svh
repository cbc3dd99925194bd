// ===========================================================================
// fhi_long_runs.svh: lane counter saturation runs and the counter clear
// ===========================================================================

  // ==========================================================================
  // Saturation stimulus
  // ==========================================================================
  localparam longint SATURATED = 64'hFFFF;
  localparam longint NO_STOP   = 64'h7FFF_FFFF_FFFF_FFFF;

  // Alternating bits give a valid sync header at every offset, zeros an invalid one
  localparam bit [65:0] HEADERS_VALID   = {33{2'b01}};
  localparam bit [65:0] HEADERS_INVALID = '0;

  bit     saturation_drive = 1'b0;
  bit     saturation_on [LANES];
  bit     saturation_lockloss [LANES];
  longint drops_seen [LANES];
  longint losses_seen [LANES];
  longint drop_stop [LANES];
  longint loss_stop [LANES];

  // Counts at the last clear, blocks taken between lock losses, and cycles
  // in which the lane was driven, at its first and last loss
  longint drops_cleared [LANES];
  longint losses_cleared [LANES];
  longint hits_expected [LANES];
  longint loss_taken [LANES];
  longint loss_gap_least [LANES];
  longint loss_gap_most [LANES];
  longint driven_cycles [LANES];
  longint loss_first_cycle [LANES];
  longint loss_last_cycle [LANES];

  // rx_valid is high in every cycle, so a lane takes words 2 and 3 cycles
  // apart in turn and drops the three words between each pair. The gearbox
  // rule decides which words are taken before they are chosen, because a
  // dropped word must not use up a stream word.
  function automatic void saturation_word(int k);
    fhi_lane   lane;
    longint    sample;
    bit        taken;
    bit        was_locked;
    bit [65:0] word;
    int        tag;
    int        result;

    if (drops_seen[k] >= drop_stop[k] || losses_seen[k] >= loss_stop[k]) begin
      saturation_on[k] = 1'b0;
      return;
    end
    lane   = model.lane[k];
    sample = cycle + 1;
    taken  = !(lane.accepted >= 1 && sample - lane.last_cycle < 2) &&
             !(lane.accepted >= 2 && lane.last_cycle - lane.prior_cycle == 2 && sample - lane.last_cycle == 2);

    // Each branch sets the tag as well, because Verilator turns a chain of
    // single assignments into one expression that calls every function in it
    if (!taken) begin
      word = junk.block_bits();
      tag  = -1;
    end else if (saturation_lockloss[k]) begin
      word = lockloss_word(lane);
      tag  = -1;
    end else begin
      word = source[k].next_word(tag);
    end

    was_locked = lane.locked();
    result     = lane.offer(sample, word, tag);
    if (result != (taken ? OFFER_ACCEPTED : OFFER_DROPPED)) begin
      fail($sformatf("bench: lane %0d word at cycle %0d gave offer result %0d, the gearbox rule gives %0d", k, sample,
                     result, taken ? OFFER_ACCEPTED : OFFER_DROPPED));
    end
    if (result == OFFER_DROPPED) begin
      drops_seen[k]++;
    end
    if (was_locked && !lane.locked()) begin
      loss_note(k, lane);
    end

    rx_data[k*66 +: 66] = word;
    rx_valid[k]         = 1'b1;
    last_rx[k]          = sample;
    driven_cycles[k]++;
  endfunction

  // A word sets the header of the block taken with the next word. At offset
  // 65 the header's top bit is bit 0 of the next word instead, so there the
  // word only keeps the header of its own block as the lock state wants it.
  function automatic bit [65:0] lockloss_word(fhi_lane lane);
    bit [1:0] header;
    bit       header_ok;
    bit       locked_after;
    locked_after = lane.lock_state == 2;
    if (lane.accepted >= 1 && lane.offset < 65) begin
      header    = lane.prev_word[lane.offset +: 2];
      header_ok = header == 2'b01 || header == 2'b10;
      if (lane.lock_state == 2) begin
        locked_after = header_ok || lane.bad_count < 15;
      end else begin
        locked_after = header_ok && lane.good_count == 63;
      end
    end
    return locked_after ? HEADERS_INVALID : HEADERS_VALID;
  endfunction

  function automatic void loss_note(int k, fhi_lane lane);
    longint gap;
    losses_seen[k]++;
    if (losses_seen[k] == 1) begin
      loss_first_cycle[k] = driven_cycles[k];
    end else begin
      gap = lane.taken - loss_taken[k];
      loss_gap_least[k] = (gap < loss_gap_least[k]) ? gap : loss_gap_least[k];
      loss_gap_most[k]  = (gap > loss_gap_most[k]) ? gap : loss_gap_most[k];
    end
    loss_taken[k]      = lane.taken;
    loss_last_cycle[k] = driven_cycles[k];
  endfunction

  // The words are set a quarter period after the falling edge, over the
  // idle word that drive_lane has just set on a lane that it does not feed
  always @(negedge clk_core) begin
    if (saturation_drive) begin
      #(core_period / 4.0);
      for (int k = 0; k < LANES; k++) begin
        if (saturation_on[k]) begin
          saturation_word(k);
        end
      end
    end
  end

  initial begin
    for (int k = 0; k < LANES; k++) begin
      saturation_on[k]       = 1'b0;
      saturation_lockloss[k] = 1'b0;
      drops_seen[k]          = 0;
      losses_seen[k]         = 0;
      drop_stop[k]           = NO_STOP;
      loss_stop[k]           = NO_STOP;
      drops_cleared[k]       = 0;
      losses_cleared[k]      = 0;
      hits_expected[k]       = 0;
      loss_taken[k]          = 0;
      loss_gap_least[k]      = NO_STOP;
      loss_gap_most[k]       = 0;
      driven_cycles[k]       = 0;
      loss_first_cycle[k]    = 0;
      loss_last_cycle[k]     = 0;
    end
  end

  // ==========================================================================
  // Saturation runs
  // ==========================================================================
  class fhi_long_runs;

    // Lanes take the saturation words from their wake on
    static task automatic saturation_wake(bit [LANES-1:0] lanes, bit lockloss);
      fhi_runs::lanes_wake(lanes);
      for (int k = 0; k < LANES; k++) begin
        if (lanes[k]) begin
          feeding[k]             = 1'b0;
          pace[k].stop();
          saturation_lockloss[k] = lockloss;
          saturation_on[k]       = 1'b1;
        end
      end
      saturation_drive = 1'b1;
    endtask

    // Drive every lane until its drops and losses since the last clear, or
    // from now on, reach the given numbers, then let the lanes drain
    static task automatic drive_until(longint drops, longint losses, bit from_now = 1'b0);
      bit busy;
      for (int k = 0; k < LANES; k++) begin
        drop_stop[k]     = (drops == NO_STOP) ? NO_STOP : (from_now ? drops_seen[k] : drops_cleared[k]) + drops;
        loss_stop[k]     = (losses == NO_STOP) ? NO_STOP : (from_now ? losses_seen[k] : losses_cleared[k]) + losses;
        saturation_on[k] = 1'b1;
      end
      do begin
        @(negedge clk_core);
        busy = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          busy |= saturation_on[k];
        end
      end while (busy);
      for (int k = 0; k < LANES; k++) begin
        fhi_runs::lane_drain(k);
      end
    endtask

    // Expected value of a counter from the events since the last clear. The
    // bench counts the sent words from the clear on itself.
    static function automatic bit [31:0] counter_expected(int k, int offset);
      case (offset)
        LANE_BLOCKS:   return 32'(tx_words[k]);
        LANE_GEARBOX:  return 32'((drops_seen[k] - drops_cleared[k] < SATURATED) ?
                                  drops_seen[k] - drops_cleared[k] : SATURATED);
        LANE_LOCKLOSS: return 32'((losses_seen[k] - losses_cleared[k] < SATURATED) ?
                                  losses_seen[k] - losses_cleared[k] : SATURATED);
        LANE_HITS:     return 32'(hits_expected[k]);
        default:       return 32'd0;
      endcase
    endfunction

    static task automatic counter_read(int k, int offset, string what);
      bit [31:0] data;
      bit [31:0] expected;
      fhi_runs::reg_read(lane_address(k, offset), data);
      expected = counter_expected(k, offset);
      if (data !== expected) begin
        fail($sformatf("lane %0d %s reads %08h, expected %08h", k, what, data, expected));
      end
      if (data !== model.read(lane_address(k, offset))) begin
        fail($sformatf("lane %0d %s reads %08h, the model holds %08h", k, what, data,
                       model.read(lane_address(k, offset))));
      end
    endtask

    static task automatic counters_read(string what);
      for (int k = 0; k < LANES; k++) begin
        counter_read(k, LANE_BLOCKS, {"LANE_BLOCKS ", what});
        counter_read(k, LANE_GEARBOX, {"LANE_GEARBOX ", what});
        counter_read(k, LANE_LOCKLOSS, {"LANE_LOCKLOSS ", what});
        counter_read(k, LANE_HITS, {"LANE_HITS ", what});
        fhi_runs::status_check(k);
      end
      $display("%s: counters of every lane read %s, cycle %0d", test_name, what, cycle);
      if (fhi_log::errors != 0) begin
        fhi_runs::finish_run();
      end
    endtask

    // Lanes at rest, then COMMAND bit 4, which clears the lane counters
    // from metal revision 1 on, and counting again after it
    static task automatic clear_saturated(longint drops_after, longint losses_after);
      fhi_runs::reg_write(ADDR_COMMAND, 32'h10);
      if (REVISION >= 1) begin
        for (int k = 0; k < LANES; k++) begin
          drops_cleared[k]  = drops_seen[k];
          losses_cleared[k] = losses_seen[k];
          hits_expected[k]  = 0;
        end
      end
      counters_read((REVISION >= 1) ? "after the clear" : "after COMMAND bit 4, which revision 0 ignores");
      drive_until(drops_after, losses_after, 1'b1);
      counters_read("after the events that follow the clear");
    endtask

    static task automatic lanes_setup_cpri();
      fhi_runs::lane_setup(0, MODE_CPRI, 1, 0,  0,   0,  0,  1'b0);
      fhi_runs::lane_setup(1, MODE_CPRI, 2, 17, 9,   5,  11, 1'b0);
      fhi_runs::lane_setup(2, MODE_CPRI, 1, 40, 255, 65, 63, 1'b0);
      fhi_runs::lane_setup(3, MODE_CPRI, 4, 65, 30,  1,  20, 1'b0);
    endtask

    // After the first start block since lock and the end of its frame, the
    // stream of eCPRI lane k holds idle blocks only, so that the block
    // number runs into its saturation 65,535 blocks after the start
    static task automatic idle_after_sync(int k, int blocks);
      while (!(model.lane[k].synced && source[k].idle_left > 0)) begin
        @(negedge clk_core);
      end
      source[k].idle_left = blocks;
    endtask

    // ------------------------------------------------------------------------
    // gearbox_saturate: LANE_GEARBOX of every lane through its saturation
    // ------------------------------------------------------------------------
    // CPRI, RS-FEC and eCPRI streams keep lock while three words in five are
    // dropped, about 109,000 cycles to the saturation. The drops go on until
    // the eCPRI block number of lane 5 has saturated too, which two rules
    // keyed to block 0xFFFF show on consecutive blocks.
    static task automatic run_gearbox_saturate();
      longint stops [6];
      watchdog_extra_ns += 300000.0;
      fhi_runs::write_rule(5,  make_rule(payload_bits(64'h1 << 5), {8'd0, 16'hFFFF}, 24'h00FFFF, 1'b0, 30));
      fhi_runs::write_rule(30, make_rule(payload_bits(64'h1 << 9), {8'd0, 16'hFFFF}, 24'h00FFFF, 1'b1, 0));
      fhi_runs::program_swap();
      lanes_setup_cpri();
      fhi_runs::lane_setup(4, MODE_RSFEC, 0, 3,  80, 13, 40, 1'b0);
      fhi_runs::lane_setup(5, MODE_ECPRI, 0, 64, 2,  64, 7,  1'b1, 1);
      source[5].min_data_blocks = 1;
      source[5].max_data_blocks = 1;
      fork
        idle_after_sync(5, 80000);
      join_none
      saturation_wake(ALL_LANES, 1'b0);
      fhi_runs::wait_locked(ALL_LANES);

      stops = '{16'h4000, 16'h8000, 16'hC000, 16'hFFFE, 16'hFFFF, 64'h1_0063};
      foreach (stops[i]) begin
        drive_until(stops[i], NO_STOP);
        counters_read($sformatf("after %0d drops", stops[i]));
      end

      // Lane 5 reaches block number 0xFFFF about 65,700 blocks after its wake
      drive_until(64'h1_A000, NO_STOP);
      hits_expected[5] = 2;
      counters_read("after 106496 drops, with the eCPRI block number saturated");
      if (model.lane[5].hit_count != 2 || model.lane[5].pass_count != 1 || model.lane[5].position[15:0] != 16'hFFFF ||
          model.lane[5].hit_indices[1] != model.lane[5].hit_indices[0] + 1) begin
        fail($sformatf("bench: lane 5 rules hit %0d times in the model, not on two consecutive blocks of number ffff",
                       model.lane[5].hit_count));
      end
      for (int k = 0; k < LANES; k++) begin
        if (!model.lane[k].locked() || model.lane[k].lockloss_count != 0) begin
          fail($sformatf("bench: lane %0d lost lock among the drops in the model", k));
        end
        fhi_runs::counters_check(k);
      end

      clear_saturated(7, NO_STOP);
      for (int k = 0; k < LANES; k++) begin
        $display("gearbox_saturate: lane %0d dropped %0d words and sent %0d blocks", k, drops_seen[k], checked[k]);
      end
    endtask

    // ------------------------------------------------------------------------
    // lockloss_saturate: LANE_LOCKLOSS of every lane through its saturation
    // ------------------------------------------------------------------------
    // Each lock takes 64 valid headers and each loss 16 invalid ones, 80
    // blocks at two blocks in five cycles, about 13.1 million cycles to the
    // saturation. LANE_GEARBOX saturates on the way.
    static task automatic run_lockloss_saturate();
      longint stops [6];
      watchdog_extra_ns += 14000000.0;
      lanes_setup_cpri();
      fhi_runs::lane_setup(4, MODE_CPRI, 3, 3,  80, 13, 40, 1'b0);
      fhi_runs::lane_setup(5, MODE_CPRI, 0, 64, 2,  64, 7,  1'b0);
      saturation_wake(ALL_LANES, 1'b1);

      stops = '{16'h4000, 16'h8000, 16'hC000, 16'hFFFE, 16'hFFFF, 64'h1_0007};
      foreach (stops[i]) begin
        drive_until(NO_STOP, stops[i]);
        counters_read($sformatf("after %0d lock losses", stops[i]));
      end
      for (int k = 0; k < LANES; k++) begin
        fhi_runs::counters_check(k);
      end

      clear_saturated(NO_STOP, 3);
      for (int k = 0; k < LANES; k++) begin
        $display("lockloss_saturate: lane %0d lost lock %0d times, %0d to %0d blocks apart, %0.2f driven cycles a loss, and dropped %0d words",
                 k, losses_seen[k], loss_gap_least[k], loss_gap_most[k],
                 real'(loss_last_cycle[k] - loss_first_cycle[k]) / real'(losses_seen[k] - 1), drops_seen[k]);
      end
    endtask

  endclass
