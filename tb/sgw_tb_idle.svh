  // EGRESS OCCUPANCY
  // The egress unit's content is not visible at the ports. In the idle run every ingress frame
  // builds exactly one destination frame of the same entry, so the frames that have finished on
  // each stream bound it: a cycle with both counts equal and egr_valid low is empty, and a cycle
  // with egr_valid high is not. Between the two the reference knows a frame to be in the unit
  // only from what a LANE_STATUS read has shown.
  localparam longint TRACK_DEPTH = 4096;
  localparam int TRACK_EVENTS = 4096;
  localparam int TRACK_KNOWN = 16;
  localparam int REF_IDLE = 0;
  localparam int REF_BUSY = 1;
  localparam int REF_EITHER = 2;

  bit     track_on = 1'b0;
  int     idle_lanes = 4;
  longint track_cycle [TRACK_DEPTH];
  bit     track_valid [TRACK_DEPTH];
  int     track_in    [TRACK_DEPTH];
  int     track_out   [TRACK_DEPTH];
  longint in_edge     [TRACK_EVENTS];
  longint out_edge    [TRACK_EVENTS];
  int     in_count = 0;
  int     out_count = 0;
  int     in_seen = 0;
  int     out_seen = 0;

  // Frames below known_upto are in the unit from known_from on, until each leaves.
  longint known_from [TRACK_KNOWN];
  int     known_upto [TRACK_KNOWN];
  int     known_count = 0;
  int     status_reads = 0;
  int     status_exact = 0;

  task automatic track_frame_in(input longint edge_number);
    if (!track_on) return;
    if (in_count == TRACK_EVENTS) fail("too many ingress frames for the egress reference");
    in_edge[in_count] = edge_number;
    in_count++;
  endtask

  task automatic track_frame_out(input longint edge_number);
    if (!track_on) return;
    if (out_count == TRACK_EVENTS) fail("too many egress frames for the egress reference");
    out_edge[out_count] = edge_number;
    out_count++;
  endtask

  // Records the state between core_clk edge n and edge n + 1 at the falling edge between them.
  initial begin
    forever begin
      @(negedge core_clk);
      if (track_on) begin
        automatic int slot = int'(core_cycles % TRACK_DEPTH);
        while (in_seen < in_count && in_edge[in_seen] <= core_cycles) in_seen++;
        while (out_seen < out_count && out_edge[out_seen] <= core_cycles) out_seen++;
        track_cycle[slot] = core_cycles;
        track_valid[slot] = egr_valid;
        track_in[slot] = in_seen;
        track_out[slot] = out_seen;
      end
    end
  end

  function automatic bit tracked(input longint cycle);
    return cycle >= 0 && track_cycle[int'(cycle % TRACK_DEPTH)] == cycle;
  endfunction

  function automatic int frames_in_at(input longint cycle);
    return track_in[int'(cycle % TRACK_DEPTH)];
  endfunction

  function automatic int frames_out_at(input longint cycle);
    return track_out[int'(cycle % TRACK_DEPTH)];
  endfunction

  function automatic int egress_reference(input longint cycle);
    int slot = int'(cycle % TRACK_DEPTH);
    if (track_valid[slot]) return REF_BUSY;
    if (track_in[slot] == track_out[slot]) return REF_IDLE;
    for (int k = 0; k < known_count; k++)
      if (cycle >= known_from[k] && track_out[slot] < known_upto[k]) return REF_BUSY;
    return REF_EITHER;
  endfunction

  task automatic add_known(input longint from, input int upto);
    if (known_count == TRACK_KNOWN) begin
      for (int k = 1; k < TRACK_KNOWN; k++) begin
        known_from[k - 1] = known_from[k];
        known_upto[k - 1] = known_upto[k];
      end
      known_count--;
    end
    known_from[known_count] = from;
    known_upto[known_count] = upto;
    known_count++;
  endtask

  task automatic track_restart();
    known_count = 0;
  endtask

  // The core samples LANE_STATUS, makes its acknowledge and holds the data, and the hclk side
  // takes the data once the acknowledge has passed its two-flop synchronizer and completes the
  // read. The sample therefore lies 2 to 7 core_clk cycles before the completing hclk edge, and the
  // bit shows the unit one or two cycles before the sample. A reading must match some cycle from 9
  // to 3 core_clk cycles before completion.
  // Only the acknowledge's synchronizer varies from read to read, by up to one hclk period, so
  // the reading's cycle varies by one core_clk cycle more than whole core_clk periods fit into an
  // hclk period. At the end of the run one band of that many cycles must match every reading, so
  // that the bit keeps one delay in every traffic pattern.
  localparam longint WINDOW_FIRST = 9;
  localparam longint WINDOW_LAST = 3;
  localparam int MAX_READS = 4096;

  logic [6:0] read_fit [MAX_READS];     // bit k: the reading matches the cycle WINDOW_LAST + k before completion

  task automatic status_read(output logic [31:0] status, output longint first, output longint last,
                             input string what);
    bit resp;
    bit all_idle;
    logic [6:0] fit = 7'h0;
    logic [1:0] seen = 2'b00;
    reg_read(REG_LANE_STATUS, status, resp);
    if (resp != OKAY) fail({what, ": LANE_STATUS gave ERROR"});
    first = xf_ended_core[0] - WINDOW_FIRST;
    last = xf_ended_core[0] - WINDOW_LAST;
    if (!tracked(first) || !tracked(last)) fail({what, ": LANE_STATUS read outside the tracked cycles"});
    if (status[31:18] != 0 || status[15:12] != 0 || status[7:4] != 0 || status[11:8] != 4'(idle_lanes))
      fail($sformatf("%s: LANE_STATUS reads %08h", what, status));
    for (int k = 0; k <= int'(WINDOW_FIRST - WINDOW_LAST); k++)
      case (egress_reference(last - longint'(k)))
        REF_IDLE: begin
          fit[k] = status[17];
          seen[1] = 1'b1;
        end
        REF_BUSY: begin
          fit[k] = !status[17];
          seen[0] = 1'b1;
        end
        default: begin
          fit[k] = 1'b1;
          seen = 2'b11;
        end
      endcase
    if (status_reads == MAX_READS) fail("too many LANE_STATUS reads for the delay check");
    read_fit[status_reads] = fit;
    status_reads++;
    if (seen != 2'b11) status_exact++;
    if (fit == 0 && status[17])
      fail($sformatf("%s: egress idle reads 1 (LANE_STATUS %08h) while a frame is in the egress unit in core_clk cycles %0d to %0d, %0d frames in, %0d out, egr_valid %0b",
                     what, status, first, last, frames_in_at(last), frames_out_at(last), track_valid[int'(last % TRACK_DEPTH)]));
    if (fit == 0)
      fail($sformatf("%s: egress idle reads 0 (LANE_STATUS %08h) with the egress unit empty in core_clk cycles %0d to %0d, %0d frames in, %0d out",
                     what, status, first, last, frames_in_at(last), frames_out_at(last)));

    // One read with ingress, lanes and egress idle must find every frame sent before it gone.
    all_idle = status[16] && status[3:0] == 4'hF;
    if (all_idle && status[17] && frames_in_at(first) > frames_out_at(last))
      fail($sformatf("%s: LANE_STATUS %08h reads the engine empty, but %0d frames sent before the read have not left by its end",
                     what, status, frames_in_at(first) - frames_out_at(last)));

    // Lanes and ingress idle put every frame sent before the read into the unit. A busy reading
    // puts the oldest frame still out there, which only leaves on the stream.
    if (all_idle && !status[17]) add_known(last, frames_in_at(first));
    if (!status[17] && frames_out_at(first) == frames_out_at(last)) add_known(last, frames_out_at(last) + 1);
  endtask

  task automatic check_delay();
    int width = int'($floor(hclk_half_ns / core_half_ns)) + 1;
    logic [6:0] band = 7'((1 << width) - 1);
    for (int k = 0; k + width <= int'(WINDOW_FIRST - WINDOW_LAST) + 1; k++) begin
      int misfits = 0;
      for (int r = 0; r < status_reads; r++)
        if ((read_fit[r] & (band << k)) == 0) misfits++;
      if (misfits == 0) begin
        $display("idle: every egress idle reading matches the unit %0d to %0d core_clk cycles before completion",
                 int'(WINDOW_LAST) + k, int'(WINDOW_LAST) + k + width - 1);
        return;
      end
    end
    fail($sformatf("no band of %0d core_clk cycles matches all %0d egress idle readings, so the delay of the bit changes with the traffic",
                   width, status_reads));
  endtask

  task automatic expect_egress_idle(input string what);
    logic [31:0] status;
    longint first, last;
    status_read(status, first, last, what);
  endtask

  // SWEEP ENTRY AT THREE LENGTHS
  // The case's one entry sends an 8-byte frame whose inserts all lie in its first 8 bytes. Its
  // header descriptor is rewritten to lengths 0 and 16, so the same source frame leaves as 1, 2 or
  // 3 beats. The inserts do not fit a frame of length 0 and count in TX_RANGE, and the second
  // payload beat of a 16-byte frame is zero.
  int          variant_first [3];
  int          variant_beats [3];
  logic [15:0] idle_route;
  logic [63:0] idle_route_word;
  logic [15:0] idle_header;
  int          idle_tx_range = 0;
  int          idle_variant = 1;

  task automatic idle_prepare();
    logic [71:0] header = egress_mem[frame_beat(0)];
    logic [71:0] payload = egress_mem[frame_beat(0) + 1];
    int base = int'(info[INFO_EGRESS]);
    int rows = 0;
    logic [10:0] list;
    logic [5:0] rx_count;
    logic [63:0] descriptor;
    if (frame_count != 1 || entry_count != 1 || frame_length(0) != 2 || header[27:21] != 7'd8
        || header[65:64] != 2'b01 || payload[65:64] != 2'b10 || phase_end[1] - phase_start[1] != 2)
      fail("the sweep case no longer holds one 8-byte frame of one entry");
    for (int i = 0; i < setup_count; i++)
      if (setup_mem[i][87:80] == 8'h00 && setup_mem[i][79:64] >= ROUTE_BASE && setup_mem[i][79:64] < DESC_BASE
          && setup_mem[i][63]) begin
        idle_route = setup_mem[i][79:64];
        idle_route_word = setup_mem[i][63:0];
        rows++;
      end
    if (rows != 1) fail("the sweep case no longer holds one valid routing word");
    list = idle_route_word[28:18];
    rx_count = idle_route_word[17:12];
    idle_header = DESC_BASE + 16'(8 * {list[10:9], 9'(list[8:0] + rx_count)});
    descriptor = setup_word(idle_header);
    if (descriptor[27:21] != 7'd8 || descriptor[63:28] != header[63:28])
      fail("header descriptor of the sweep entry not found");

    variant_first[0] = base;
    variant_beats[0] = 1;
    egress_mem[base] = header;
    egress_mem[base][27:21] = 7'd0;
    egress_mem[base][65] = 1'b1;
    variant_first[1] = frame_beat(0);
    variant_beats[1] = 2;
    variant_first[2] = base + 1;
    variant_beats[2] = 3;
    egress_mem[base + 1] = header;
    egress_mem[base + 1][27:21] = 7'd16;
    egress_mem[base + 2] = {8'h00, payload[63:0]};
    egress_mem[base + 3] = {8'h02, 64'h0};
  endtask

  // The entry is invalid and its lane idle while its list changes.
  task automatic idle_length(input int variant);
    logic [63:0] descriptor = setup_word(idle_header);
    word_write(idle_route, idle_route_word & ~(64'h1 << 63));
    wait_idle();
    descriptor[27:21] = variant == 0 ? 7'd0 : variant == 1 ? 7'd8 : 7'd16;
    word_write(idle_header, descriptor);
    word_write(idle_route, idle_route_word);
    idle_variant = variant;
  endtask

  // The next count frames of the entry are expected as the current variant.
  task automatic idle_expect(input int count);
    if (count + 1 >= MAX_FRAMES) fail("too many expected frames");
    for (int i = 0; i < count; i++) begin
      frames_mem[1 + i] = {8'd1, 8'd0, 16'(variant_first[idle_variant]), 16'(variant_beats[idle_variant])};
      frame_next[1 + i] = i + 1 < count ? 2 + i : -1;
    end
    entry_head[0] = count > 0 ? 1 : -1;
    if (idle_variant == 0) idle_tx_range += 2 * count;
  endtask

  task automatic idle_send();
    ing_start(phase_start[1], phase_end[1]);
    ing_wait();
  endtask

  task automatic wait_egress_valid(input string what);
    for (int i = 0; i < 2000; i++) begin
      @(negedge core_clk);
      if (egr_valid) return;
    end
    fail({what, ": no frame reaches the egress stream"});
  endtask

  task automatic wait_frames_out(input string what);
    for (int i = 0; i < 4000; i++) begin
      if (out_count == in_count && !egr_in_frame) return;
      @(negedge core_clk);
    end
    fail($sformatf("%s: %0d of %0d frames left on the egress stream", what, out_count, in_count));
  endtask

  // TAIL
  // One frame waits on the stream with its header shown. Its beats are then taken, at once or in
  // every third cycle, and a read starts lead core_clk cycles after that, or -lead cycles before.
  task automatic idle_tail(input bit stall, input int lead);
    string what = $sformatf("%0d-beat frame, %s, read %0d cycles after the release",
                            variant_beats[idle_variant], stall ? "egress stalled" : "egress ready", lead);
    idle_expect(1);
    egr_mode = EGR_HOLD;
    expect_egress_idle({what, ", before the frame"});
    idle_send();
    wait_egress_valid(what);
    repeat (4) @(negedge core_clk);
    expect_egress_idle({what, ", frame held on the stream"});
    fork
      begin
        if (lead < 0) repeat (-lead) @(negedge core_clk);
        egr_stall_phase = 0;
        egr_mode = stall ? EGR_STALL : EGR_READY;
      end
      begin
        if (lead > 0) repeat (lead) @(negedge core_clk);
        expect_egress_idle(what);
      end
    join
    wait_frames_out(what);
    egr_mode = EGR_HOLD;
    expect_egress_idle({what, ", after the frame"});
  endtask

  // WRITE
  // A read starts lead core_clk cycles after the frame's last ingress beat is offered, while
  // the frame goes through its lane into the egress unit. The stream holds it once it is there.
  task automatic idle_write(input int lead);
    string what = $sformatf("%0d-beat frame, read %0d cycles after its ingress", variant_beats[idle_variant], lead);
    idle_expect(1);
    egr_mode = EGR_HOLD;
    fork
      idle_send();
      begin
        repeat (lead) @(negedge core_clk);
        expect_egress_idle(what);
        expect_egress_idle({what, ", second read"});
      end
    join
    wait_egress_valid(what);
    expect_egress_idle({what, ", frame held on the stream"});
    egr_mode = EGR_READY;
    wait_frames_out(what);
    egr_mode = EGR_HOLD;
  endtask

  // PAIR
  // Two frames in the unit, the first held on the stream. The first is taken alone, and reads
  // around its last beat must find the second one in the buffer.
  task automatic idle_pair(input int lead);
    string what = $sformatf("second of two %0d-beat frames, read %0d cycles after the first is released",
                            variant_beats[idle_variant], lead);
    logic [31:0] status;
    longint first, last;
    idle_expect(2);
    egr_mode = EGR_HOLD;
    idle_send();
    wait_egress_valid(what);
    idle_send();
    status = 32'h0;
    for (int i = 0; i < 100 && !(status[16] && status[3:0] == 4'hF); i++)
      status_read(status, first, last, {what, ", waiting for the lanes"});
    if (!(status[16] && status[3:0] == 4'hF)) fail({what, ": lanes do not become idle"});
    fork
      begin
        if (lead < 0) repeat (-lead) @(negedge core_clk);
        egr_one_done = 1'b0;
        egr_mode = EGR_ONE;
      end
      begin
        if (lead > 0) repeat (lead) @(negedge core_clk);
        expect_egress_idle(what);
      end
    join
    for (int i = 0; i < 2000 && !egr_one_done; i++) @(negedge core_clk);
    if (!egr_one_done) fail({what, ": the first frame does not leave"});
    repeat (6) @(negedge core_clk);
    expect_egress_idle({what, ", second frame held"});
    egr_mode = EGR_READY;
    wait_frames_out(what);
    egr_mode = EGR_HOLD;
    expect_egress_idle({what, ", after both"});
  endtask

  int idle_frames = 0;

  task automatic idle_sweeps();
    for (int variant = 0; variant < 3; variant++) begin
      idle_length(variant);
      for (int stall = 0; stall < 2; stall++)
        for (int lead = -20; lead <= 2 + 3 * variant_beats[variant]; lead++) begin
          idle_tail(stall == 1, lead);
          idle_frames++;
        end
      for (int lead = 0; lead <= 40; lead += 2) begin
        idle_write(lead);
        idle_frames++;
      end
      for (int lead = -20; lead <= 2 + variant_beats[variant]; lead++) begin
        idle_pair(lead);
        idle_frames += 2;
      end
    end
    $display("idle: %0d frames, %0d LANE_STATUS reads checked, %0d of them exact in egress idle",
             idle_frames, status_reads, status_exact);
  endtask

  // CTRL.ENABLE CLEARED INSIDE A FRAME
  // The header goes in, enable is cleared, and the payload beat is offered. It must wait with
  // ingress idle low, and the frame must complete whole once enable is set again.
  task automatic idle_enable();
    logic [31:0] status;
    logic [31:0] want = 32'h0002_000F | (idle_lanes << 8);
    longint first, last;
    idle_expect(1);
    egr_mode = EGR_READY;
    ing_start(phase_start[1], phase_start[1] + 1);
    ing_wait();
    write_ctrl(32'h0);
    ing_start(phase_start[1] + 1, phase_end[1]);
    for (int i = 0; i < 6; i++) begin
      status_read(status, first, last, "enable cleared inside a frame");
      if (status !== want)
        fail($sformatf("enable cleared inside a frame: LANE_STATUS reads %08h, expected %08h", status, want));
      repeat (i) @(negedge hclk);
    end
    if (ing_next != phase_start[1] + 1) fail("payload beat taken while CTRL.enable is clear");
    write_ctrl(32'h1);
    ing_wait();
    egress_wait(1);
    idle_frames++;
    wait_idle();
    expect_egress_idle("after the frame held by enable");
    expect_read(REG_FRAMES_IN, idle_frames, OKAY, "FRAMES_IN after the frame held by enable");
    expect_read(REG_FRAMES_IN + 16'd4, idle_frames, OKAY, "FRAMES_OUT after the frame held by enable");
    expect_read(REG_FRAMES_IN + 16'd12, 32'h0, OKAY, "DROP_MALFORMED after the frame held by enable");
  endtask

  // DRAIN AND CORE RESET
  // Traffic into a mostly stalled egress, the sender stops at a frame boundary, and LANE_STATUS
  // is polled until ingress, every lane and egress read idle together. Every frame must then have
  // left whole, and the core reset that follows must cut nothing.
  task automatic idle_drain();
    logic [31:0] status = 32'h0;
    longint first, last;
    int reads = 0;
    int discarded;
    idle_length(2);
    idle_expect(24);
    egr_slow = 1'b1;
    egr_mode = EGR_DROPS;
    for (int i = 0; i < 24; i++) idle_send();
    idle_frames += 24;
    while (!(status[17] && status[16] && status[3:0] == 4'hF)) begin
      if (reads == 400) fail($sformatf("engine does not drain, LANE_STATUS %08h", status));
      status_read(status, first, last, "drain");
      reads++;
    end
    if (reads < 2) fail("the engine was empty at the first drain read, so the drain was not tested");
    if (egress_pending(1) || egr_in_frame || out_count != in_count)
      fail($sformatf("drain read found the engine idle with %0d of %0d frames out", out_count, in_count));
    expect_read(REG_FRAMES_IN, idle_frames, OKAY, "FRAMES_IN after the drain");
    expect_read(REG_FRAMES_IN + 16'd4, idle_frames, OKAY, "FRAMES_OUT after the drain");
    expect_read(REG_FRAMES_IN + 16'd8, 32'h0, OKAY, "DROP_MISS after the drain");
    expect_read(REG_FRAMES_IN + 16'd12, 32'h0, OKAY, "DROP_MALFORMED after the drain");
    expect_read(REG_FRAMES_IN + 16'd20, idle_tx_range, OKAY, "TX_RANGE after the drain");

    discarded = egr_discarded;
    core_reset_pulse(16, 2);
    track_restart();
    wait_core_ready();
    expect_read(REG_LANE_STATUS, 32'h0003_000F | (idle_lanes << 8), OKAY,
                "LANE_STATUS in the first access after the core reset");
    if (egr_discarded != discarded || egr_in_frame) fail("core reset after the drain cut an egress frame");
    $display("idle: drained after %0d LANE_STATUS reads", reads);

    // a frame passes after the reset
    egr_slow = 1'b0;
    egr_mode = EGR_READY;
    expect_counters_zero("counter after the core reset");
    write_ctrl(32'h1);
    idle_expect(1);
    idle_send();
    egress_wait(1);
    wait_idle();
    expect_egress_idle("after the frame following the core reset");
    expect_read(REG_FRAMES_IN + 16'd4, 32'h1, OKAY, "FRAMES_OUT after the core reset");
  endtask

  // RUN
  // +part=tail, enable or drain runs one part alone.
  task automatic run_idle();
    string part = "all";
    void'($value$plusargs("part=%s", part));
    if (part != "all" && part != "tail" && part != "enable" && part != "drain") fail({"unknown part ", part});
    watchdog_ns = 3_000_000;
    load_case("sweep");
    initial_reset();
    read_lanes(idle_lanes);
    idle_prepare();
    egress_rewind();
    start_engine();
    track_on = 1'b1;
    ing_gap_percent = 0;
    egr_mode = EGR_HOLD;
    repeat (4) @(negedge core_clk);
    if (part == "all" || part == "tail") idle_sweeps();
    if (part == "all" || part == "enable") idle_enable();
    if (part == "all" || part == "drain") idle_drain();
    check_delay();
    finish_quietly();
  endtask
