  // INGRESS SENDER
  // Beats ing_next up to ing_stop are offered in order; a beat stays valid until it moves.
  int     ing_next = 0;
  int     ing_stop = 0;
  int     ing_gap_percent = 0;
  bit     ing_hold = 1'b0;
  bit     ing_moving = 1'b0;
  longint ing_first_cycle = -1;
  longint ing_wait_cycles = 0;
  bit     checks_on = 1'b0;

  task automatic ing_offer(input int index);
    ing_valid = 1'b1;
    ing_first = ingress_mem[index][64];
    ing_last  = ingress_mem[index][65];
    ing_data  = ingress_mem[index][63:0];
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (ing_moving) begin
        ing_next++;
        ing_valid = 1'b0;
        ing_moving = 1'b0;
      end
      if (!ing_valid) begin
        ing_first = chance(50);
        ing_last  = chance(50);
        ing_data  = {random32(), random32()};
        if (!ing_hold && ing_next < ing_stop && !chance(ing_gap_percent)) ing_offer(ing_next);
      end
      if (ing_valid && !ing_ready) ing_wait_cycles++;
      if (ing_valid && ing_ready) begin
        ing_moving = 1'b1;
        if (ing_first_cycle < 0) ing_first_cycle = core_cycles + 1;
        if (ing_last) track_frame_in(core_cycles + 1);
      end
    end
  end

  task automatic ing_start(input int first_beat, input int stop_beat);
    ing_next = first_beat;
    ing_stop = stop_beat;
  endtask

  task automatic ing_wait(input int limit_cycles = 200000);
    longint start = core_cycles;
    while (ing_next < ing_stop) begin
      @(negedge core_clk);
      if (core_cycles - start > limit_cycles)
        fail($sformatf("ingress beat %0d is not accepted", ing_next));
    end
  endtask

  // EGRESS RECEIVER
  localparam int EGR_HOLD = 0;
  localparam int EGR_READY = 1;
  localparam int EGR_DROPS = 2;
  localparam int EGR_CUT = 3;
  localparam int EGR_STALL = 4;
  localparam int EGR_ONE = 5;

  int     egr_mode = EGR_HOLD;
  int     egr_run = 0;
  bit     egr_run_ready = 1'b1;
  int     egr_pattern = 0;
  int     egr_pattern_left = 0;
  bit     egr_slow = 1'b0;
  bit     egr_in_frame = 1'b0;
  int     egr_entry = 0;
  int     egr_frame = 0;
  int     egr_position = 0;
  int     egr_frame_epoch = 0;
  int     egr_total = 0;
  int     egr_discarded = 0;
  bit     egr_cut_ready = 1'b0;
  bit     egr_one_done = 1'b0;
  int     egr_stall_phase = 0;
  longint egr_last_cycle = -1;
  longint egr_progress_cycle = 0;
  int     reset_epoch = 0;
  int     phase_floor = 0;
  int     entry_head [MAX_ENTRIES];

  // While gap_limit is set, every frame must leave within gap_limit core_clk cycles of its entry's
  // previous frame, or of gap_start for the entry's first frame after it.
  longint gap_limit = 0;
  longint gap_start = 0;
  longint gap_worst = 0;
  longint entry_done_cycle [MAX_ENTRIES];

  task automatic egress_rewind();
    for (int e = 0; e < MAX_ENTRIES; e++) entry_head[e] = e < entry_count ? entry_first[e] : -1;
  endtask

  // Frames of phases below the floor were lost to a core reset if they have not been seen.
  task automatic egress_purge(input int floor);
    phase_floor = floor;
    for (int e = 0; e < entry_count; e++)
      while (entry_head[e] >= 0 && frame_phase(entry_head[e]) < floor) entry_head[e] = frame_next[entry_head[e]];
  endtask

  function automatic bit egress_pending(input int phase);
    for (int e = 0; e < entry_count; e++)
      if (entry_head[e] >= 0 && frame_phase(entry_head[e]) <= phase) return 1'b1;
    return 1'b0;
  endfunction

  task automatic egress_beat(input bit first, input bit last, input logic [63:0] data);
    logic [71:0] seen = {6'b0, last, first, data};
    if (egr_in_frame && first) begin
      if (egr_frame_epoch == reset_epoch) fail("egress header before the last beat of the frame before it");
      egr_in_frame = 1'b0;
      egr_discarded++;
    end
    if (!egr_in_frame) begin
      int found = -1;
      if (!first) fail($sformatf("egress beat %016h without a header", data));
      for (int e = 0; e < entry_count; e++)
        if (entry_head[e] >= 0 && egress_mem[frame_beat(entry_head[e])] == seen) found = e;
      if (found < 0) fail($sformatf("unexpected egress header %016h (last %0b)", data, last));
      egr_entry = found;
      egr_frame = entry_head[found];
      egr_position = 1;
      egr_in_frame = 1'b1;
      egr_frame_epoch = reset_epoch;
    end else begin
      logic [71:0] want = egress_mem[frame_beat(egr_frame) + egr_position];
      if (egr_frame_epoch != reset_epoch) fail("egress goes on with a frame cut by core reset");
      if (egr_position >= frame_length(egr_frame) || seen != want)
        fail($sformatf("egress beat %0d of the frame with header %016h: %016h first %0b last %0b, expected %016h first %0b last %0b",
                       egr_position, egress_mem[frame_beat(egr_frame)][63:0], data, first, last, want[63:0],
                       want[64], want[65]));
      egr_position++;
    end
    if (last) begin
      entry_head[egr_entry] = frame_next[egr_frame];
      while (entry_head[egr_entry] >= 0 && frame_phase(entry_head[egr_entry]) < phase_floor)
        entry_head[egr_entry] = frame_next[entry_head[egr_entry]];
      egr_in_frame = 1'b0;
      egr_total++;
      egr_last_cycle = core_cycles + 1;
      track_frame_out(egr_last_cycle);
      if (gap_limit > 0) begin
        longint since = entry_done_cycle[egr_entry] > gap_start ? entry_done_cycle[egr_entry] : gap_start;
        if (egr_last_cycle - since > gap_worst) gap_worst = egr_last_cycle - since;
        if (egr_last_cycle - since > gap_limit)
          fail($sformatf("frame of entry %0d leaves %0d core_clk cycles after the one before it, over %0d",
                         egr_entry, egr_last_cycle - since, gap_limit));
      end
      entry_done_cycle[egr_entry] = egr_last_cycle;
    end
    egr_progress_cycle = core_cycles;
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      case (egr_mode)
        EGR_READY: egr_ready = 1'b1;
        EGR_DROPS: begin
          // bursts, strict alternation, coin flips and sparse acceptance, in turn
          if (egr_pattern_left == 0) begin
            egr_pattern = egr_slow && chance(75) ? 3 : between(0, 3);
            egr_pattern_left = between(50, 300);
          end
          egr_pattern_left--;
          case (egr_pattern)
            0: begin
              if (egr_run == 0) begin
                egr_run_ready = !egr_run_ready;
                egr_run = egr_run_ready ? between(1, 24) : between(1, 6);
              end
              egr_run--;
              egr_ready = egr_run_ready;
            end
            1: egr_ready = !egr_ready;
            2: egr_ready = chance(50);
            default: egr_ready = chance(25);
          endcase
        end
        EGR_CUT: egr_ready = !egr_cut_ready;
        EGR_STALL: begin
          // taken in every third cycle
          egr_ready = egr_stall_phase == 2;
          egr_stall_phase = (egr_stall_phase + 1) % 3;
        end
        EGR_ONE: egr_ready = !egr_one_done;
        default: egr_ready = 1'b0;
      endcase
      if (checks_on && egr_valid && egr_ready) begin
        egress_beat(egr_first, egr_last, egr_data);
        if (egr_mode == EGR_CUT && egr_first && !egr_last) egr_cut_ready = 1'b1;
        if (egr_mode == EGR_ONE && egr_last) egr_one_done = 1'b1;
      end
    end
  end

  task automatic egress_wait(input int phase, input int limit_cycles = 20000);
    egr_progress_cycle = core_cycles;
    while (egress_pending(phase)) begin
      @(negedge core_clk);
      if (core_cycles - egr_progress_cycle > limit_cycles) begin
        for (int e = 0; e < entry_count; e++)
          if (entry_head[e] >= 0 && frame_phase(entry_head[e]) <= phase)
            $display("missing egress frame of entry %0d with header %016h", e,
                     egress_mem[frame_beat(entry_head[e])][63:0]);
        fail("expected egress frames do not arrive");
      end
    end
  endtask

  // Holds egress after the next header, so a core reset finds a frame in mid-flight.
  task automatic egress_cut_setup();
    egr_cut_ready = 1'b0;
    egr_mode = EGR_CUT;
    for (int i = 0; i < 20000 && !egr_cut_ready; i++) @(negedge core_clk);
    if (!egr_cut_ready) fail("no egress frame to cut");
  endtask

  // RESETS
  bit core_in_reset = 1'b0;
  int core_reset_count = 0;

  // The outputs may lag a core reset or a cleared CTRL.enable until the third rising edge.
  initial begin
    forever begin
      @(negedge core_clk);
      if (ready_grace > 0) ready_grace--;
      if (checks_on && ready_grace == 0) begin
        if (core_in_reset && (ing_ready || egr_valid)) fail("ing_ready or egr_valid high three edges into core reset");
        if (ing_ready && !ing_allowed) fail("ing_ready high while CTRL.enable is clear");
      end
    end
  end

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ing_allowed = 1'b0;
    ready_grace = 4;
    core_reset_count++;
  endtask

  // A frame cut at egress is discarded at the next header; unseen frames of earlier phases are lost.
  task automatic core_reset_release(input int floor);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_epoch++;
    egress_purge(floor);
  endtask

  task automatic core_reset_pulse(input int cycles, input int floor, input bit offer_after = 1'b0);
    @(posedge core_clk);
    #0.5;
    core_reset_assert();
    repeat (cycles) @(posedge core_clk);
    #0.5;
    core_reset_release(floor);
    if (offer_after) ing_hold = 1'b0;
  endtask

  task automatic ahb_reset_pulse(input int cycles);
    @(posedge hclk);
    #0.2;
    ahb_hresetn = 1'b0;
    repeat (cycles) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("AHB slave not idle during ahb_hresetn");
      @(posedge hclk);
    end
    #0.2;
    ahb_hresetn = 1'b1;
  endtask
