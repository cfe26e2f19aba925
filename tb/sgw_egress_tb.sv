`timescale 1ns/1ps

module sgw_egress_tb;

  localparam int LANES = 4;
  localparam int MAX_BEATS = 9;
  localparam int MAX_FRAMES = 16384;

  // PORTS
  logic                clk          = 1'b0;
  logic                rst_n        = 1'b0;
  logic [LANES-1:0]    lane_valid   = '0;
  wire  [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_first   = '0;
  logic [LANES-1:0]    lane_last    = '0;
  logic [64*LANES-1:0] lane_data    = '0;
  wire  [1:0]          buffer_enable;
  wire  [1:0]          buffer_write;
  wire  [1:0]          buffer_read;
  wire  [17:0]         buffer_addr;
  wire  [63:0]         buffer_wdata;
  wire  [127:0]        buffer_rdata;
  wire                 egr_valid;
  logic                egr_ready    = 1'b0;
  wire                 egr_first;
  wire                 egr_last;
  wire  [63:0]         egr_data;
  wire                 idle;
  wire                 frame_out_event;

  sgw_egress #(.LANES(LANES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_data       (lane_data),
    .buffer_enable   (buffer_enable),
    .buffer_write    (buffer_write),
    .buffer_read     (buffer_read),
    .buffer_addr     (buffer_addr),
    .buffer_wdata    (buffer_wdata),
    .buffer_rdata    (buffer_rdata),
    .egr_valid       (egr_valid),
    .egr_ready       (egr_ready),
    .egr_first       (egr_first),
    .egr_last        (egr_last),
    .egr_data        (egr_data),
    .idle            (idle),
    .frame_out_event (frame_out_event)
  );

  sgw_sram_512x64 u_egress_buffer_0 (
    .clk    (clk),
    .enable (buffer_enable[0]),
    .write  (buffer_write[0]),
    .read   (buffer_read[0]),
    .addr   (buffer_addr[8:0]),
    .wdata  (buffer_wdata),
    .rdata  (buffer_rdata[63:0])
  );

  sgw_sram_512x64 u_egress_buffer_1 (
    .clk    (clk),
    .enable (buffer_enable[1]),
    .write  (buffer_write[1]),
    .read   (buffer_read[1]),
    .addr   (buffer_addr[17:9]),
    .wdata  (buffer_wdata),
    .rdata  (buffer_rdata[127:64])
  );

  // CLOCK
  real half_ns = 3.846;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half_ns = period_ns / 2.0;
    forever begin
      #(half_ns) clk = 1'b1;
      #(half_ns) clk = 1'b0;
    end
  end

  // RUN CONTROL
  int          seed = 1;
  int unsigned random_state = 32'h2545_F491;
  longint      watchdog_cycles = 400_000;

  bit          failed = 1'b0;

  // The rest of the time step still runs after $finish, so only the first failure is printed.
  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s", message);
    failed = 1'b1;
    $finish;
  endtask

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int between(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // One draw per statement. Simulators order the operands of an expression and the arguments of
  // a call differently, and a seed must give the same run in each.
  function automatic logic [63:0] random64();
    logic [63:0] value;
    value[63:32] = random32();
    value[31:0] = random32();
    return value;
  endfunction

  // PARTS
  localparam int PART_START    = 0;
  localparam int PART_WRITING  = 1;
  localparam int PART_HELD     = 2;
  localparam int PART_TAIL     = 3;
  localparam int PART_BACK     = 4;
  localparam int PART_ONE      = 5;
  localparam int PART_FULL     = 6;
  localparam int PART_RESET    = 7;
  localparam int PART_RANDOM   = 8;
  localparam int PARTS         = 9;

  int     part = PART_START;
  bit     part_ran [PARTS];
  int     part_frames [PARTS];
  longint part_cycles [PARTS];

  function automatic string part_name(input int index);
    case (index)
      PART_START:   return "start";
      PART_WRITING: return "writing";
      PART_HELD:    return "held";
      PART_TAIL:    return "tail";
      PART_BACK:    return "back-to-back";
      PART_ONE:     return "one-at-a-time";
      PART_FULL:    return "full";
      PART_RESET:   return "reset";
      default:      return "random";
    endcase
  endfunction

  // FRAMES
  // Beats of every frame that a lane offers, by frame number.
  logic [63:0] frame_data  [MAX_FRAMES][MAX_BEATS];
  int          frame_beats [MAX_FRAMES];
  int          frame_lane  [MAX_FRAMES];
  int          frame_count = 0;

  function automatic int new_frame(input int lane, input int beats);
    int          number = frame_count;
    int          length = beats == 1 ? 0 : between(8 * beats - 15, 8 * beats - 8);
    logic [63:0] header = random64();
    frame_count++;
    header[27:21] = 7'(length);
    frame_data[number][0] = header;
    for (int beat = 1; beat < beats; beat++) frame_data[number][beat] = random64();
    frame_beats[number] = beats;
    frame_lane[number] = lane;
    return number;
  endfunction

  // LANES
  // A lane offers its queued frames in order and holds each beat until it moves. gap_percent
  // gives the chance of a pause of 1 to gap_max cycles after a beat, pause_max the pause after
  // a frame.
  int lane_queue [LANES][$];
  int lane_frame [LANES];
  int lane_beat  [LANES];
  int lane_pause [LANES];
  int gap_percent = 0;
  int gap_max = 1;
  int pause_max = 0;

  task automatic queue_frame(input int lane, input int beats);
    if (frame_count == MAX_FRAMES) fail("too many frames for the bench's store");
    lane_queue[lane].push_back(new_frame(lane, beats));
  endtask

  task automatic queue_random(input int beats = 0);
    int lane = between(0, LANES - 1);
    queue_frame(lane, beats > 0 ? beats : random_beats());
  endtask

  function automatic bit lanes_empty();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_frame[lane] >= 0 || lane_queue[lane].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  // EGRESS CONSUMER
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_EVERY  = 3;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int ready_every = 3;
  int ready_phase = 0;

  // REFERENCE
  // Entries are frames in the order the unit took them on. Entries unit_head up to unit_tail - 1
  // are in the unit. An entry's frame is known once its first beat moves.
  int     entry_frame   [MAX_FRAMES];
  int     entry_written [MAX_FRAMES];
  int     entry_sent    [MAX_FRAMES];
  longint entry_edge    [MAX_FRAMES];
  bit     entry_pressed [MAX_FRAMES];
  bit     entry_alone   [MAX_FRAMES];
  int     unit_head = 0;
  int     unit_tail = 0;
  bit     taking = 1'b0;
  longint last_leave_edge = -1;

  // The state of the cycle before the one being checked.
  int     before_head = 0;
  int     before_tail = 0;
  bit     before_taking = 1'b0;
  int     before_sent = 0;
  int     before_written = 0;
  bit     before_valid = 1'b0;
  bit     before_reset = 1'b1;
  longint before_leave_edge = -1;

  // The egress beat of the cycle before, for the hold rule.
  bit          held_beat = 1'b0;
  logic [65:0] held_value;

  longint cycle = 0;
  longint reset_cycles = 0;
  longint idle_checks = 0;
  longint beats_checked = 0;
  int     frames_left = 0;
  int     events_seen = 0;
  bit     reset_request = 1'b1;

  function automatic string counted(input int count, input string noun);
    string text = $sformatf("%0d %s", count, noun);
    if (count != 1) text = {text, "s"};
    return text;
  endfunction

  function automatic string frame_story(input int entry, input string where);
    int number = entry_frame[entry];
    if (number < 0)
      return $sformatf("frame %0d (taken on at edge %0d, no beat yet) %s", entry, entry_edge[entry], where);
    return $sformatf("frame %0d (lane %0d, %s, taken on at edge %0d) %s", entry, frame_lane[number],
                     counted(frame_beats[number], "beat"), entry_edge[entry], where);
  endfunction

  // Which frame is where in the cycle before, as the reference saw it.
  function automatic string unit_story();
    string text;
    int    shown = 0;
    if (before_reset) return "the unit was in reset";
    if (before_head == before_tail) begin
      if (before_leave_edge < 0) return "no frame was in the unit";
      return $sformatf("no frame was in the unit, the last one left at edge %0d", before_leave_edge);
    end
    text = {"the unit held ", counted(before_tail - before_head, "frame"), ":"};
    for (int entry = before_head; entry < before_tail; entry++) begin
      string where = "taken whole, held in the buffer or in the read pipeline or output queue";
      if (before_taking && entry == before_tail - 1)
        where = {"being taken from its lane, ", counted(before_written, "beat"), " written"};
      else if (entry == before_head && (before_sent > 0 || before_valid))
        where = {"on the stream with ", counted(before_sent, "beat"), " sent"};
      if (shown < 2 || entry == before_tail - 1) begin
        text = {text, " ", frame_story(entry, where)};
        if (entry < before_tail - 1) text = {text, ";"};
        shown++;
      end else if (shown == 2) begin
        text = {text, " ...;"};
        shown++;
      end
    end
    return text;
  endfunction

  // COVERAGE
  longint taking_alone = 0;
  longint taking_gap = 0;
  int     held_most = 0;
  longint held_cycles = 0;
  int     tail_left [2][4];
  int     tail_pairs = 0;
  int     back_to_back = 0;
  int     alone_frames = 0;
  int     full_most = 0;
  longint full_waits = 0;
  int     resets_busy = 0;
  int     release_checks = 0;
  longint last_move_edge = -2;

  function automatic int whole_frames();
    return unit_tail - unit_head - (taking ? 1 : 0);
  endfunction

  // CHECKS AND DRIVERS
  // Everything here reads the values of the cycle that this edge ends, so the checks see what the
  // unit saw, and every input changes only at an edge, as from a flop.
  always @(posedge clk) begin
    logic [LANES-1:0] moved;
    int               source;
    bit               enter;
    bit               leave;
    bit               expect_idle;
    logic [65:0]      beat_seen;

    moved = '0;
    if (cycle >= watchdog_cycles) fail($sformatf("watchdog after %0d core_clk cycles in part %s", cycle, part_name(part)));
    part_cycles[part]++;

    if (rst_n !== 1'b1) begin
      // In the first cycle of a reset the bit may read 1 already or still show the cycle before.
      expect_idle = reset_cycles > 0 || before_head == before_tail;
      if (cycle > 0 && idle !== 1'b1 && idle !== expect_idle)
        fail($sformatf("cycle %0d: egress idle reads %b in reset cycle %0d, reference 1, because %s", cycle, idle,
                       reset_cycles + 1, unit_story()));
      if (reset_cycles > 0 && egr_valid !== 1'b0)
        fail($sformatf("cycle %0d: egr_valid reads %b in reset cycle %0d", cycle, egr_valid, reset_cycles + 1));
      if (reset_cycles == 0 && part == PART_RESET && unit_tail != unit_head) resets_busy++;
      reset_cycles++;
      unit_head = unit_tail;
      taking = 1'b0;
      held_beat = 1'b0;
      frames_left = 0;
      events_seen = 0;
      before_head = unit_head;
      before_tail = unit_tail;
      before_taking = 1'b0;
      before_valid = 1'b0;
      before_reset = 1'b1;
    end else begin
      reset_cycles = 0;

      // Egress idle against the state of the cycle before
      expect_idle = before_head == before_tail;
      if (idle !== expect_idle)
        fail($sformatf("cycle %0d: egress idle reads %b, reference %b, because in cycle %0d %s", cycle, idle,
                       expect_idle, cycle - 1, unit_story()));
      idle_checks++;
      if (before_reset) release_checks++;

      before_head = unit_head;
      before_tail = unit_tail;
      before_taking = taking;
      before_sent = unit_head < unit_tail ? entry_sent[unit_head] : 0;
      before_written = taking ? entry_written[unit_tail - 1] : 0;
      before_valid = egr_valid === 1'b1;
      before_reset = 1'b0;
      before_leave_edge = last_leave_edge;

      if (frame_out_event === 1'b1) events_seen++;

      // Egress stream
      if ($isunknown(egr_valid)) fail($sformatf("cycle %0d: egr_valid reads %b", cycle, egr_valid));
      beat_seen = {egr_last, egr_first, egr_data};
      if (held_beat && (egr_valid !== 1'b1 || beat_seen !== held_value))
        fail($sformatf("cycle %0d: egress beat %016h first %b last %b withdrawn or changed before it moved, now valid %b %016h",
                       cycle, held_value[63:0], held_value[64], held_value[65], egr_valid, egr_data));
      leave = 1'b0;
      if (egr_valid) begin
        automatic int entry = unit_head;
        int number;
        int index;
        if (entry == unit_tail) fail($sformatf("cycle %0d: egr_valid with no frame in the unit", cycle));
        number = entry_frame[entry];
        index = entry_sent[entry];
        if (number < 0 || index >= entry_written[entry])
          fail($sformatf("cycle %0d: egress beat %0d of %s before the unit took it from the lane", cycle, index,
                         frame_story(entry, "")));
        if (beat_seen !== {index == frame_beats[number] - 1, index == 0, frame_data[number][index]})
          fail($sformatf("cycle %0d: egress beat %0d of %s reads %016h first %b last %b, expected %016h first %b last %b",
                         cycle, index, frame_story(entry, "on the stream"), egr_data, egr_first, egr_last,
                         frame_data[number][index], index == 0, index == frame_beats[number] - 1));
        if (!egr_ready) entry_pressed[entry] = 1'b1;
        if (egr_ready) begin
          if (index == 0 && last_move_edge == cycle && part == PART_BACK) back_to_back++;
          entry_sent[entry]++;
          beats_checked++;
          if (egr_last) begin
            leave = 1'b1;
            last_move_edge = cycle + 1;
            last_leave_edge = cycle + 1;
            frames_left++;
            part_frames[part]++;
            if (part == PART_TAIL && entry_alone[entry] && unit_tail == unit_head + 1 && !taking && frame_beats[number] <= 3)
              tail_left[entry_pressed[entry]][frame_beats[number]]++;
            if (part == PART_ONE && entry_alone[entry] && unit_tail == unit_head + 1 && !taking) alone_frames++;
          end
        end
      end
      held_beat = egr_valid && !egr_ready;
      held_value = beat_seen;

      // Lanes into the unit
      if ($isunknown(lane_ready)) fail($sformatf("cycle %0d: lane_ready reads %b", cycle, lane_ready));
      moved = lane_valid & lane_ready;
      enter = !taking && (lane_valid & lane_first) != '0;
      source = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (moved[lane]) begin
          if (source >= 0) fail($sformatf("cycle %0d: beats of lanes %0d and %0d taken at one edge", cycle, source, lane));
          source = lane;
        end
      if (enter) begin
        entry_frame[unit_tail] = -1;
        entry_written[unit_tail] = 0;
        entry_sent[unit_tail] = 0;
        entry_edge[unit_tail] = cycle + 1;
        entry_pressed[unit_tail] = 1'b0;
        entry_alone[unit_tail] = unit_tail == unit_head;
        unit_tail++;
        if (unit_tail == MAX_FRAMES) fail("too many frames for the reference");
      end
      if (source >= 0) begin
        automatic int entry = unit_tail - 1;
        automatic int number = lane_frame[source];
        if (!taking && !enter)
          fail($sformatf("cycle %0d: beat %0d of lane %0d taken while the unit takes no frame", cycle, lane_beat[source], source));
        if (entry_frame[entry] < 0) begin
          if (lane_beat[source] != 0)
            fail($sformatf("cycle %0d: beat %0d of lane %0d taken as the first of a frame", cycle, lane_beat[source], source));
          entry_frame[entry] = number;
        end else if (entry_frame[entry] != number) begin
          fail($sformatf("cycle %0d: lane %0d's beat taken into %s", cycle, source, frame_story(entry, "being taken")));
        end
        entry_written[entry]++;
        if (lane_last[source]) taking = 1'b0;
        else taking = 1'b1;
      end else if (enter) begin
        taking = 1'b1;
      end
      if (leave) unit_head++;

      // Coverage of the cycle just checked
      if (before_taking && before_tail == before_head + 1 && part == PART_WRITING) begin
        automatic int number = entry_frame[before_tail - 1];
        taking_alone++;
        if (number >= 0 && !lane_valid[frame_lane[number]]) taking_gap++;
      end
      if (part == PART_HELD && !egr_ready) begin
        automatic int waiting = before_tail - before_head - (before_taking ? 1 : 0) - (before_sent > 0 || before_valid ? 1 : 0);
        if (waiting >= 3) held_cycles++;
        if (waiting > held_most) held_most = waiting;
      end
      if (part == PART_FULL) begin
        automatic int whole = before_tail - before_head - (before_taking ? 1 : 0);
        if (whole > full_most) full_most = whole;
        if (before_taking && whole >= 64 && (lane_valid & ~lane_ready) != '0) full_waits++;
      end
    end

    // Lanes for the next cycle
    for (int lane = 0; lane < LANES; lane++) begin
      automatic bit offer = 1'b0;
      if (reset_request) begin
        lane_queue[lane].delete();
        lane_frame[lane] = -1;
        lane_pause[lane] = 0;
      end else begin
        if (moved[lane]) begin
          lane_beat[lane]++;
          if (lane_beat[lane] == frame_beats[lane_frame[lane]]) begin
            lane_frame[lane] = -1;
            lane_pause[lane] = pause_max > 0 ? between(0, pause_max) : 0;
          end else if (chance(gap_percent)) begin
            lane_pause[lane] = between(1, gap_max);
          end
        end
        if (lane_valid[lane] && !moved[lane]) begin
          offer = 1'b1;
        end else if (lane_pause[lane] > 0) begin
          lane_pause[lane]--;
        end else begin
          if (lane_frame[lane] < 0 && lane_queue[lane].size() > 0) begin
            lane_frame[lane] = lane_queue[lane].pop_front();
            lane_beat[lane] = 0;
          end
          offer = lane_frame[lane] >= 0;
        end
      end
      lane_valid[lane] <= offer;
      if (offer) begin
        lane_first[lane] <= lane_beat[lane] == 0;
        lane_last[lane] <= lane_beat[lane] == frame_beats[lane_frame[lane]] - 1;
        lane_data[64*lane +: 64] <= frame_data[lane_frame[lane]][lane_beat[lane]];
      end else begin
        lane_first[lane] <= random32() % 2 == 0;
        lane_last[lane] <= random32() % 2 == 0;
        lane_data[64*lane +: 64] <= random64();
      end
    end

    // Egress consumer for the next cycle
    case (ready_mode)
      READY_ALWAYS: egr_ready <= 1'b1;
      READY_RANDOM: egr_ready <= chance(ready_percent);
      READY_EVERY: begin
        egr_ready <= ready_phase == 0;
        ready_phase = (ready_phase + 1) % ready_every;
      end
      default: egr_ready <= 1'b0;
    endcase

    rst_n <= !reset_request;
    cycle++;
  end

  // SEQUENCE HELPERS
  // The sequence changes settings at falling edges only.
  task automatic start_part(input int index);
    part = index;
    part_ran[index] = 1'b1;
  endtask

  task automatic tick(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit unit_empty();
    return unit_head == unit_tail && !taking;
  endfunction

  task automatic drain(input longint limit_cycles = 20000);
    longint start = cycle;
    int     quiet = 0;
    while (quiet < 4) begin
      @(negedge clk);
      quiet = lanes_empty() && unit_empty() && rst_n ? quiet + 1 : 0;
      if (cycle - start > limit_cycles)
        fail($sformatf("part %s: frames still queued or in the unit after %0d cycles (%0d in the unit, lanes valid %b ready %b, egr_valid %b)",
                       part_name(part), limit_cycles, unit_tail - unit_head, lane_valid, lane_ready, egr_valid));
    end
    if (events_seen != frames_left)
      fail($sformatf("part %s: %0d frame events for %0d frames that left", part_name(part), events_seen, frames_left));
  endtask

  localparam int POINT_FULL    = 0;
  localparam int POINT_TAKING  = 1;
  localparam int POINT_HELD    = 2;
  localparam int POINT_STREAM  = 3;
  localparam int POINT_ANY     = 4;       // any frame in the unit

  function automatic bit point_reached(input int point);
    case (point)
      POINT_FULL:   return full_waits >= 40;
      POINT_TAKING: return taking && unit_tail - unit_head == 1 && entry_written[unit_tail - 1] > 0;
      POINT_HELD:   return whole_frames() >= 3;
      POINT_STREAM: return egr_valid && !egr_first;
      default:      return unit_tail != unit_head;
    endcase
  endfunction

  task automatic wait_for(input int point, input string what, input int limit_cycles);
    int waited = 0;
    while (!point_reached(point)) begin
      @(negedge clk);
      if (++waited > limit_cycles) fail($sformatf("part %s: no %s within %0d cycles", part_name(part), what, limit_cycles));
    end
  endtask

  task automatic set_traffic(input int gaps, input int longest_gap, input int pause);
    gap_percent = gaps;
    gap_max = longest_gap;
    pause_max = pause;
  endtask

  task automatic set_ready(input int mode, input int percent = 50, input int every = 3);
    ready_mode = mode;
    ready_percent = percent;
    ready_every = every;
    ready_phase = 0;
  endtask

  task automatic core_reset(input int cycles);
    reset_request = 1'b1;
    tick(cycles);
    reset_request = 1'b0;
  endtask

  function automatic int random_beats();
    // About a third of the frames have the tail part's lengths.
    return chance(35) ? between(1, 3) : between(1, MAX_BEATS);
  endfunction

  // PART WRITING
  // A lane pauses between beats, so the frame being taken is often the only one in the unit.
  task automatic run_writing();
    start_part(PART_WRITING);
    set_ready(READY_ALWAYS);
    set_traffic(60, 8, 12);
    for (int frame = 0; frame < 48; frame++) begin
      queue_frame(frame % LANES, frame % 6 == 0 ? MAX_BEATS : random_beats());
      drain();
    end
    set_traffic(40, 20, 6);
    set_ready(READY_RANDOM, 80);
    for (int frame = 0; frame < 64; frame++) queue_random();
    drain();
  endtask

  // PART HELD
  // The consumer stops for long, so several whole frames wait in the buffer before their fetch.
  task automatic run_held();
    start_part(PART_HELD);
    set_traffic(0, 1, 0);
    for (int round = 0; round < 4; round++) begin
      set_ready(READY_LOW);
      if (round == 3) set_traffic(30, 4, 3);
      for (int frame = 0; frame < 12; frame++) queue_frame(frame % LANES, round == 0 ? 1 : random_beats());
      tick(260);
      set_ready(round == 2 ? READY_EVERY : READY_ALWAYS, 50, 3);
      drain();
    end
  endtask

  // PART TAIL
  // A lone 1-, 2- or 3-beat frame, with the consumer released 0 to 20 cycles after the offer and
  // then taking every cycle, every second or every third. Pairs put a second frame at each offset
  // behind the first.
  task automatic run_tail();
    start_part(PART_TAIL);
    set_traffic(0, 1, 0);
    for (int beats = 1; beats <= 3; beats++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_ready(READY_ALWAYS);
        queue_frame(lane, beats);
        drain();
        tick(between(0, 3));
      end
      for (int offset = 0; offset <= 20; offset++) begin
        for (int every = 1; every <= 3; every++) begin
          set_ready(READY_LOW);
          queue_random(beats);
          tick(offset);
          set_ready(every == 1 ? READY_ALWAYS : READY_EVERY, 50, every);
          drain();
        end
      end
    end
    for (int first = 1; first <= 3; first++) begin
      for (int second = 1; second <= 3; second++) begin
        for (int offset = 0; offset <= 15; offset++) begin
          int lane = between(0, LANES - 1);
          set_ready(offset % 2 == 0 ? READY_ALWAYS : READY_RANDOM, 60);
          queue_frame(lane, first);
          tick(offset);
          queue_frame((lane + 1) % LANES, second);
          drain();
          tail_pairs++;
        end
      end
    end
  endtask

  // PART BACK-TO-BACK
  task automatic run_back_to_back();
    start_part(PART_BACK);
    set_traffic(0, 1, 0);
    set_ready(READY_ALWAYS);
    for (int frame = 0; frame < 160; frame++) queue_frame(frame % LANES, random_beats());
    drain();
    set_ready(READY_RANDOM, 75);
    for (int frame = 0; frame < 80; frame++) queue_random();
    drain();
  endtask

  // PART ONE AT A TIME
  task automatic run_one_at_a_time();
    start_part(PART_ONE);
    set_traffic(20, 3, 0);
    for (int frame = 0; frame < 60; frame++) begin
      set_ready(frame % 3 == 0 ? READY_RANDOM : READY_ALWAYS, 50);
      queue_random(frame < 18 ? frame % 3 + 1 : 0);
      drain();
      tick(between(0, 6));
    end
  endtask

  // PART FULL
  // With the consumer stopped the lanes offer more frames than the buffer's 64 slots, so a lane
  // must wait on lane_ready until the consumer starts again.
  task automatic run_full();
    start_part(PART_FULL);
    for (int round = 0; round < 2; round++) begin
      full_waits = 0;
      set_ready(READY_LOW);
      set_traffic(round == 0 ? 0 : 30, 4, 0);
      for (int frame = 0; frame < 76; frame++) queue_frame(frame % LANES, round == 0 ? random_beats() : MAX_BEATS);
      wait_for(POINT_FULL, "wait on lane_ready with 64 whole frames in the unit", 6000);
      tick(100);
      set_ready(round == 0 ? READY_RANDOM : READY_EVERY, 60, 2);
      drain();
    end
  endtask

  // PART RESET
  // Core resets of 16 to 24 cycles hit a lone frame being taken, frames held, a frame in the middle
  // of the stream or any frame. After every second one a lane offers a header in the first cycle.
  task automatic run_reset();
    start_part(PART_RESET);
    for (int round = 0; round < 16; round++) begin
      int point = POINT_TAKING + round % 4;
      set_traffic(point == POINT_TAKING ? 70 : 20, 10, 4);
      set_ready(point == POINT_HELD ? READY_LOW : READY_RANDOM, 50);
      for (int frame = 0; frame < 12; frame++) queue_random();
      if (point == POINT_ANY) tick(between(0, 40));
      wait_for(point, "point to reset at", 4000);
      reset_request = 1'b1;
      tick(between(16, 24));
      set_ready(READY_RANDOM, 70);
      if (round % 2 == 0) queue_random();
      reset_request = 1'b0;
      for (int frame = 0; frame < 6; frame++) queue_random();
      drain();
    end
  endtask

  // PART RANDOM
  task automatic run_random();
    start_part(PART_RANDOM);
    for (int round = 0; round < 30; round++) begin
      int gaps = between(0, 3) * 20;
      int longest_gap = between(1, 12);
      int pause = between(0, 8);
      int frames = between(1, 30);
      set_traffic(gaps, longest_gap, pause);
      case (between(0, 3))
        0: set_ready(READY_ALWAYS);
        1: set_ready(READY_RANDOM, between(10, 90));
        2: set_ready(READY_EVERY, 50, between(2, 4));
        default: set_ready(READY_LOW);
      endcase
      for (int frame = 0; frame < frames; frame++) queue_random();
      tick(between(20, 300));
      if (ready_mode == READY_LOW) set_ready(READY_RANDOM, 50);
      if (chance(20)) drain();
    end
    set_ready(READY_ALWAYS);
    drain();
  endtask

  // SUMMARY
  task automatic covered(input int index, input bit reached, input string what);
    if (part_ran[index] && !reached) fail($sformatf("part %s covered too little: %s", part_name(index), what));
  endtask

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  task automatic part_line(input int index, input string figures);
    if (part_ran[index])
      $display("part %s frames %4d  cycles %6d  %s", padded(part_name(index), 13), part_frames[index], part_cycles[index], figures);
  endtask

  task automatic report();
    part_line(PART_WRITING, $sformatf("cycles with only a frame being taken %0d, %0d of them in a gap", taking_alone, taking_gap));
    part_line(PART_HELD, $sformatf("most whole frames behind the stream %0d, cycles with 3 or more %0d", held_most, held_cycles));
    part_line(PART_TAIL, $sformatf("lone frames of 1/2/3 beats %0d/%0d/%0d without backpressure, %0d/%0d/%0d with, %0d pairs",
                                   tail_left[0][1], tail_left[0][2], tail_left[0][3], tail_left[1][1], tail_left[1][2],
                                   tail_left[1][3], tail_pairs));
    part_line(PART_BACK, $sformatf("headers right behind a last beat %0d", back_to_back));
    part_line(PART_ONE, $sformatf("frames alone in the unit from entry to exit %0d", alone_frames));
    part_line(PART_FULL, $sformatf("most whole frames in the unit %0d, lane waits with 64 or more %0d", full_most, full_waits));
    part_line(PART_RESET, $sformatf("resets with frames inside %0d, first cycles after a release %0d", resets_busy, release_checks));
    part_line(PART_RANDOM, "");
    $display("egress idle checked in %0d cycles, %0d egress beats checked, seed %0d", idle_checks, beats_checked, seed);

    covered(PART_WRITING, taking_gap >= 100, "fewer than 100 cycles with only a frame being taken in a gap");
    covered(PART_HELD, held_cycles >= 100 && held_most >= 8, "never 8 whole frames behind the stream");
    for (int beats = 1; beats <= 3; beats++)
      covered(PART_TAIL, tail_left[0][beats] >= 4 && tail_left[1][beats] >= 40, $sformatf("too few lone %0d-beat frames", beats));
    covered(PART_BACK, back_to_back >= 50, "fewer than 50 headers right behind a last beat");
    covered(PART_ONE, alone_frames >= 50, "fewer than 50 lone frames");
    covered(PART_FULL, full_most >= 64 && full_waits >= 40, "the lanes never waited on a full buffer");
    covered(PART_RESET, resets_busy >= 16 && release_checks >= 17, "fewer than 16 resets with frames inside");
  endtask

  // SEQUENCE
  // +part=NAME runs one part alone.
  string only = "";

  function automatic bit chosen(input int index);
    return only == "" || only == part_name(index);
  endfunction

  initial begin
    automatic bit known = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%s", only));
    for (int index = PART_WRITING; index < PARTS; index++) known |= only == part_name(index);
    if (only != "" && !known) fail({"unknown part ", only});
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_frame[lane] = -1;
      lane_beat[lane] = 0;
      lane_pause[lane] = 0;
    end
    core_reset(20);
    if (chosen(PART_WRITING)) run_writing();
    if (chosen(PART_HELD)) run_held();
    if (chosen(PART_TAIL)) run_tail();
    if (chosen(PART_BACK)) run_back_to_back();
    if (chosen(PART_ONE)) run_one_at_a_time();
    if (chosen(PART_FULL)) run_full();
    if (chosen(PART_RESET)) run_reset();
    if (chosen(PART_RANDOM)) run_random();
    report();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
