  // RANDOM TRAFFIC
  // The third case sends at full rate into a mostly stalled egress, so both buffers fill.
  task automatic run_random();
    watchdog_ns = 4_000_000;
    load_case($sformatf("random%0d", seed));
    initial_reset();
    start_engine();
    ing_gap_percent = seed == 3 ? 0 : 30;
    egr_slow = seed == 3;
    egr_mode = EGR_DROPS;
    run_phase(1);
    check_counters(0);
    check_image(0);

    // FIELD CASE
    // Both resets clear the counters between the cases, and the field case rewrites every routing word.
    load_case($sformatf("fields%0d", seed));
    initial_reset();
    start_engine();
    run_phase(1);
    check_counters(0);
    check_image(0);
    finish_quietly();
  endtask

  // WORKLOAD
  // Streams are never stalled by the testbench. The figure counts core_clk cycles from the
  // edge that takes the first ingress beat to the edge that takes the last egress beat.
  task automatic run_workload();
    int lanes;
    longint cycles;
    real percent;
    watchdog_ns = 3_000_000;
    initial_reset();
    read_lanes(lanes);
    load_case($sformatf("workload_l%0d", lanes));
    egress_rewind();
    start_engine();
    ing_gap_percent = 0;
    egr_mode = EGR_READY;
    ing_first_cycle = -1;
    run_phase(1);
    cycles = egr_last_cycle - ing_first_cycle + 1;
    percent = 100.0 * (2.0 * info[INFO_EXTRACTS] + info[INFO_INSERTS]) / (lanes * cycles);
    $display("workload: %0d lanes, %0d extracts, %0d inserts in %0d cycles", lanes, info[INFO_EXTRACTS],
             info[INFO_INSERTS], cycles);
    $display("FIGURE lane_ops_pct %0.1f", percent);
    check_counters(0);
    check_image(0);
    finish_quietly();
  endtask

  // AHB RULES
  task automatic half_write(input logic [15:0] addr, input bit high, input logic [31:0] data, input bit want,
                            input string what);
    expect_write(addr + (high ? 16'd4 : 16'd0), data, want, what);
  endtask

  task automatic half_read(input logic [15:0] addr, input bit high, input logic [31:0] data, input bit want,
                           input string what);
    expect_read(addr + (high ? 16'd4 : 16'd0), data, want, what);
  endtask

  task automatic run_ahb();
    logic [15:0] word_a, word_b, word_c, word_d;
    logic [63:0] a0, b0, a1, b1, value;
    logic [15:0] unmapped [12] = '{16'h0008, 16'h000C, 16'h0018, 16'h001C, 16'h0038, 16'h003C, 16'h0040,
                                   16'h0FFC, 16'h2000, 16'h3FF8, 16'hC000, 16'hFFFC};
    logic [15:0] read_only [9] = '{REG_ID, REG_AHB_STATUS, REG_LANE_STATUS, 16'h0020, 16'h0024, 16'h0028,
                                   16'h002C, 16'h0030, 16'h0034};
    int lanes;
    bit resp;
    watchdog_ns = 2_000_000;
    load_case("ahb");
    initial_reset();

    // registers out of reset
    read_lanes(lanes);
    expect_id("ID");
    expect_read(REG_AHB_STATUS, 32'h0, OKAY, "AHB_STATUS");
    expect_read(REG_CTRL, 32'h0, OKAY, "CTRL after reset");
    expect_read(REG_LANE_STATUS, 32'h0003_000F | (lanes << 8), OKAY, "LANE_STATUS idle");
    expect_counters_zero("counter after reset");
    write_setup(8'h00, PHASE_SPARE);
    word_a = 16'(setup_spare(0));
    word_b = 16'(setup_spare(1));
    word_c = 16'(setup_spare(2));
    word_d = 16'(setup_spare(3));

    // read-only and unmapped addresses, sizes and alignment
    foreach (read_only[i]) expect_write(read_only[i], 32'hFFFF_FFFF, ERROR, "write to a read-only register");
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'h1, ERROR, "write to an unmapped address");
      expect_read(unmapped[i], 32'h0, ERROR, "read of an unmapped address");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      xf_clear();
      xf_push(1'b1, REG_CTRL, 32'h1, NONSEQ, 3'(size));
      xf_push(1'b0, REG_CTRL, 32'h0, NONSEQ, 3'(size));
      xf_push(1'b1, word_a, 32'h1, NONSEQ, 3'(size));
      xf_push(1'b0, word_a + 16'd4, 32'h0, NONSEQ, 3'(size));
      ahb_run();
      for (int i = 0; i < 4; i++)
        if (xf_resp[i] != ERROR) fail($sformatf("transfer of size %0d at %04h gave OKAY", size, xf_addr[i]));
    end
    for (int i = 1; i < 4; i++) expect_write(REG_CTRL + 16'(i), 32'h1, ERROR, "unaligned write");
    expect_read(REG_CTRL + 16'd2, 32'h0, ERROR, "unaligned read");
    expect_write(word_a + 16'd2, 32'h1, ERROR, "unaligned table write");
    expect_read(word_a + 16'd1, 32'h0, ERROR, "unaligned table read");

    // IDLE and BUSY with the slave selected, a transfer while not selected, and one while HREADY is low
    xf_clear();
    xf_push(1'b1, REG_CTRL, 32'h1, IDLE);
    xf_push(1'b1, REG_CTRL, 32'h1, BUSY);
    xf_push(1'b1, REG_CTRL, 32'h1, NONSEQ, 3'd2, SINGLE, 1'b0);
    xf_push(1'b0, REG_ID, 32'h0, IDLE);
    xf_push(1'b0, REG_ID, 32'h0, BUSY);
    ahb_run();
    check_all_okay("IDLE and BUSY");
    @(negedge hclk);
    hready_hold = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hwdata = 32'h1;
    ahb_drive_idle();
    hready_hold = 1'b0;
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail("slave took a transfer while HREADY was low");
    expect_read(REG_CTRL, 32'h0, OKAY, "CTRL after ignored writes");
    expect_counters_zero("counter after rejected writes");

    // whole words in every table
    a0 = {random32(), random32()} & ~(64'h1 << 63);
    b0 = {random32(), random32()} & ~(64'h1 << 63);
    for (int i = 0; i < 12; i++) begin
      logic [15:0] addr = i % 4 == 0 ? word_a : i % 4 == 1 ? word_b : i % 4 == 2 ? word_c : word_d;
      value = {random32(), random32()};
      if (addr < DESC_BASE) value[63] = 1'b0;
      word_write(addr, value);
      expect_word(addr, value, "table word");
    end
    word_write(word_a, a0);
    word_write(word_b, b0);

    // low A, low B, high B, high A: the last one fails and commits nothing
    a1 = {random32(), random32()} & ~(64'h1 << 63);
    b1 = {random32(), random32()} & ~(64'h1 << 63);
    half_write(word_a, 0, a1[31:0], OKAY, "low A");
    half_write(word_b, 0, b1[31:0], OKAY, "low B");
    half_write(word_b, 1, b1[63:32], OKAY, "high B");
    half_write(word_a, 1, a1[63:32], ERROR, "high A after B");
    expect_word(word_a, a0, "A after a failed high half");
    expect_word(word_b, b1, "B after its high half");

    // the same for reads
    half_read(word_a, 0, a0[31:0], OKAY, "low read A");
    half_read(word_b, 0, b1[31:0], OKAY, "low read B");
    half_read(word_b, 1, b1[63:32], OKAY, "high read B");
    half_read(word_a, 1, 32'h0, ERROR, "high read A after B");
    half_read(word_b, 1, 32'h0, ERROR, "second high read B");

    // a high half alone, of another table, or after a commit
    half_write(word_a, 1, a1[63:32], ERROR, "high A with nothing staged");
    half_write(word_a, 0, a1[31:0], OKAY, "low A");
    half_write(word_c, 1, a1[63:32], ERROR, "high half of another word");
    half_write(word_a, 0, a1[31:0] ^ 32'h5A5A_0001, OKAY, "second low A");
    half_write(word_a, 1, a1[63:32], OKAY, "high A");
    expect_word(word_a, {a1[63:32], a1[31:0] ^ 32'h5A5A_0001}, "A from the newer low half");
    half_write(word_a, 1, a1[63:32], ERROR, "high A after its commit");
    half_read(word_a, 1, 32'h0, ERROR, "high read with nothing held");

    // reads and registers between the halves leave the staging register alone
    half_write(word_b, 0, a1[31:0], OKAY, "low B");
    reg_read(word_d, value[31:0], resp);
    if (resp != OKAY) fail("low read D gave ERROR");
    expect_read(REG_CTRL, 32'h0, OKAY, "CTRL between halves");
    expect_id("ID between halves");
    half_write(word_b, 1, a1[63:32], OKAY, "high B");
    expect_word(word_b, a1, "B written around reads");

    // a held high half stays what the low read saw
    half_read(word_b, 0, a1[31:0], OKAY, "low read B");
    word_write(word_b, b0);
    half_read(word_b, 1, a1[63:32], OKAY, "held high half of B");
    expect_word(word_b, b0, "B after rewrite");

    // pipelined mix of everything
    value = {random32(), random32()};
    xf_clear();
    push_word_write(word_d, value);
    push_word_read(word_d);
    xf_push(1'b0, REG_ID);
    xf_push(1'b1, REG_ID, 32'h0);
    xf_push(1'b0, 16'h2000);
    xf_push(1'b1, word_c + 16'd4, 32'h0);
    xf_push(1'b0, REG_CTRL);
    push_word_read(word_b);
    ahb_run();
    if (xf_resp[0] || xf_resp[1] || xf_resp[2] || xf_resp[3] || xf_resp[4] || !xf_resp[5] || !xf_resp[6] ||
        !xf_resp[7] || xf_resp[8] || xf_resp[9] || xf_resp[10])
      fail("responses of the pipelined mix");
    if ({xf_rdata[3], xf_rdata[2]} !== value || xf_rdata[8] !== 32'h0 || {xf_rdata[10], xf_rdata[9]} !== b0)
      fail("read data of the pipelined mix");
    check_id(xf_rdata[4], "ID in the pipelined mix");

    // a core reset between the halves
    half_write(word_a, 0, b1[31:0], OKAY, "low A before core reset");
    fork
      core_reset_pulse(80, 0);
      begin
        wait_core_in_reset();
        expect_id("ID in core reset");
        expect_read(REG_AHB_STATUS, 32'h1, OKAY, "AHB_STATUS in core reset");
        expect_read(REG_CTRL, 32'h0, ERROR, "CTRL in core reset");
        expect_read(REG_FRAMES_IN, 32'h0, ERROR, "FRAMES_IN in core reset");
        expect_write(REG_CTRL, 32'h0, ERROR, "CTRL write in core reset");
        half_write(word_a, 1, b1[63:32], ERROR, "high A in core reset");
      end
    join
    wait_core_ready();
    half_write(word_a, 1, b1[63:32], ERROR, "high A after core reset");
    expect_word(word_a, {a1[63:32], a1[31:0] ^ 32'h5A5A_0001}, "A after core reset");
    half_read(word_b, 0, b0[31:0], OKAY, "low read B before core reset");
    core_reset_pulse(16, 0);
    expect_id("ID right after core reset");
    wait_core_ready();
    half_read(word_b, 1, 32'h0, ERROR, "high read B after core reset");
    expect_read(REG_CTRL, 32'h0, OKAY, "CTRL after core reset");

    // an AHB reset between the halves, with the next access in the first cycle after it
    half_write(word_a, 0, b1[31:0], OKAY, "low A before AHB reset");
    ahb_reset_pulse(4);
    half_write(word_a, 1, b1[63:32], ERROR, "high A after AHB reset");
    expect_word(word_a, {a1[63:32], a1[31:0] ^ 32'h5A5A_0001}, "A after AHB reset");
    half_read(word_b, 0, b0[31:0], OKAY, "low read B before AHB reset");
    ahb_reset_pulse(4);
    half_read(word_b, 1, 32'h0, ERROR, "high read B after AHB reset");
    expect_word(word_b, b0, "B after AHB reset");
    ahb_reset_pulse(4);
    expect_id("ID in the first cycle after AHB reset");

    // ingress waits while CTRL.enable is clear, and is not idle while it holds part of a frame
    ing_start(phase_start[1], phase_start[1] + 2);
    egr_mode = EGR_DROPS;
    repeat (100) @(negedge core_clk);
    if (ing_next != phase_start[1]) fail("ingress beat taken while CTRL.enable is clear");
    write_ctrl(32'h1);
    ing_wait();
    repeat (20) @(negedge core_clk);
    expect_read(REG_LANE_STATUS, 32'h0002_000F | (lanes << 8), OKAY, "LANE_STATUS with part of a frame received");
    ing_start(ing_next, phase_end[1]);
    ing_wait();
    egress_wait(1);
    wait_idle();
    check_counters(0);
    check_image(0);
    write_ctrl(32'h0);
    expect_read(REG_CTRL, 32'h0, OKAY, "CTRL after disable");
    finish_quietly();
  endtask

  function automatic int setup_spare(input int index);
    int count = 0;
    for (int i = 0; i < setup_count; i++)
      if (setup_mem[i][87:80] == PHASE_SPARE) begin
        if (count == index) return int'(setup_mem[i][79:64]);
        count++;
      end
    $display("BENCH FAIL spare word %0d missing in the case", index);
    $finish;
    return 0;
  endfunction

  function automatic logic [63:0] setup_spare_value(input int index);
    int count = 0;
    for (int i = 0; i < setup_count; i++)
      if (setup_mem[i][87:80] == PHASE_SPARE) begin
        if (count == index) return setup_mem[i][63:0];
        count++;
      end
    return 64'h0;
  endfunction

  // TABLE LOADS AND IMAGE READS DURING TRAFFIC
  task automatic run_tables();
    int loops = 0;
    int read_position [64];
    int history_words [64];
    int history_word_count = 0;
    logic [15:0] watched;
    watchdog_ns = 3_000_000;
    load_case("tables");
    watched = 16'(param(0));
    for (int i = 0; i < history_count; i++) begin
      int word = int'(history_mem[i][79:64]);
      if (history_word_count == 0 || history_words[history_word_count - 1] != word) begin
        history_words[history_word_count] = word;
        read_position[history_word_count] = 0;
        history_word_count++;
      end
    end
    initial_reset();
    start_engine();
    ing_gap_percent = 20;
    egr_mode = EGR_DROPS;
    ing_start(phase_start[1], phase_end[1]);
    write_setup(8'h01);
    while (ing_next < ing_stop || loops < 8) begin
      logic [63:0] value;
      write_setup(PHASE_LOOP);
      // A descriptor of lane 0's long transmit list, read while the lane walks it and followed at
      // once by image reads, which must not take the descriptor access's completion for their own.
      expect_word(watched, setup_word(watched), "descriptor read during traffic");
      for (int k = 0; k < 2; k++) begin
        int slot = (2 * loops + k) % history_word_count;
        int found;
        word_read(IMAGE_BASE + 16'(8 * history_words[slot]), value);
        found = history_find(1, history_words[slot], value, read_position[slot]);
        if (found < 0)
          fail($sformatf("image word %0d reads %016h during traffic, not a later value of its history",
                         history_words[slot], value));
        read_position[slot] = found;
      end
      loops++;
    end
    ing_wait();
    run_phase(2);
    check_counters(0);
    check_image(0);
    finish_quietly();
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic core_reset_checks(input int history_group, input logic [7:0] rewrite_phase);
    wait_core_ready();
    expect_read(REG_CTRL, 32'h0, OKAY, "CTRL after core reset");
    expect_counters_zero("counter after core reset");
    check_history(history_group);
    write_setup(rewrite_phase);
    repeat (20) @(negedge core_clk);
  endtask

  // value of a table word as the set-up left it, or as the given phase's set-up left it
  function automatic logic [63:0] setup_word(input logic [15:0] addr, input logic [7:0] phase = 8'h00);
    logic [63:0] value = 64'h0;
    for (int i = 0; i < setup_count; i++)
      if (setup_mem[i][79:64] == addr && (setup_mem[i][87:80] == 8'h00 || setup_mem[i][87:80] == PHASE_SPARE
                                          || setup_mem[i][87:80] == phase))
        value = setup_mem[i][63:0];
    return value;
  endfunction

  // reads routing words from the top of the table, where no spare word lies
  task automatic ahb_loop_reads(input int count);
    for (int i = 0; i < count; i++) begin
      logic [15:0] addr = ROUTE_BASE + 16'(8 * (511 - i));
      if (addr == 16'(setup_spare(0)) || addr == 16'(setup_spare(1))) continue;
      expect_word(addr, setup_word(addr), "routing word read during traffic");
    end
  endtask

  task automatic run_resets();
    logic [15:0] spare_a, spare_b;
    logic [63:0] value, cut_value;
    bit resp, aborted;
    watchdog_ns = 4_000_000;
    load_case("resets");
    spare_a = 16'(setup_spare(0));
    spare_b = 16'(setup_spare(1));
    initial_reset();
    start_engine();
    ing_gap_percent = 20;
    egr_mode = EGR_DROPS;

    // phase 1, cut by a core reset while the sender holds a payload beat and egress is mid-frame
    ing_start(phase_start[1], phase_end[1]);
    ing_wait();
    egress_cut_setup();
    ing_start(phase_start[2], phase_end[2]);
    fork
      core_reset_pulse(60, 2);
      begin
        wait_core_in_reset();
        expect_id("ID in core reset");
        expect_read(REG_LANE_STATUS, 32'h0, ERROR, "LANE_STATUS in core reset");
        expect_write(REG_CTRL, 32'h1, ERROR, "CTRL write in core reset");
        ing_allowed = 1'b0;
        half_write(spare_a, 0, 32'h1, ERROR, "low half write in core reset");
        half_read(spare_a, 0, 32'h0, ERROR, "low half read in core reset");
      end
    join
    egr_mode = EGR_DROPS;
    core_reset_checks(1, 8'h02);
    if (ing_next >= phase_start[2] + 6) fail("the cut frame's tail moved before the core reset acted");
    write_ctrl(32'h1);

    // phase 2 with two AHB resets alone, each followed by an access in the first hclk cycle
    fork
      begin
        ing_wait();
        egress_wait(2);
      end
      begin
        fork
          begin
            xf_clear();
            for (int i = 0; i < 8; i++) push_word_read(ROUTE_BASE + 16'(8 * i));
            ahb_go(aborted);
            if (!aborted) fail("AHB reset did not cut the reads");
          end
          begin
            repeat (23) @(posedge hclk);
            ahb_reset_pulse(4);
          end
        join
        value = {random32(), random32()} & ~(64'h1 << 63);
        word_write(spare_a, value);
        expect_word(spare_a, value, "word written in the first cycle after AHB reset");
        fork
          begin
            xf_clear();
            push_word_write(spare_b, ~value & ~(64'h1 << 63));
            push_word_read(spare_b);
            ahb_go(aborted);
          end
          begin
            repeat (2) @(posedge hclk);
            ahb_reset_pulse(5);
          end
        join
        expect_word(spare_a, value, "word read in the first cycle after AHB reset");
        word_read(spare_b, cut_value);
        if (cut_value !== setup_word(spare_b) && cut_value !== (~value & ~(64'h1 << 63)))
          fail($sformatf("word cut by AHB reset reads %016h", cut_value));
        ahb_loop_reads(6);
      end
    join
    wait_idle();
    check_counters(0);
    check_image(0);

    // phase 3, cut by a core reset with the next header offered in the first cycle after it
    ing_start(phase_start[3], phase_end[3]);
    ing_wait();
    egress_cut_setup();
    ing_hold = 1'b1;
    ing_start(phase_start[4], phase_end[4]);
    core_reset_pulse(16, 4, 1'b1);
    expect_id("ID right after core reset");
    egr_mode = EGR_DROPS;
    core_reset_checks(3, 8'h04);
    if (ing_next != phase_start[4] || !ing_valid) fail("header offered after core reset has moved");
    write_ctrl(32'h1);
    ing_wait();
    egress_wait(4);
    wait_idle();
    check_counters(1);
    check_image(1);

    // both resets together, AHB released first: the first accesses find the core in reset
    @(posedge hclk);
    #0.2;
    core_reset_assert();
    ahb_hresetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge hclk);
        #0.2;
        ahb_hresetn = 1'b1;
        xf_clear();
        xf_push(1'b1, REG_CTRL, 32'h1);
        xf_push(1'b0, REG_AHB_STATUS);
        xf_push(1'b0, REG_ID);
        ahb_run();
        if (xf_resp[0] != ERROR || xf_resp[1] != OKAY || xf_rdata[1] != 32'h1 || xf_resp[2] !== OKAY)
          fail("first accesses after AHB reset with the core in reset");
        check_id(xf_rdata[2], "ID after AHB reset with the core in reset");
      end
      begin
        repeat (17) @(posedge core_clk);
        #0.5;
        core_reset_release(5);
      end
    join
    wait_core_ready();

    // both resets together and released together
    @(posedge hclk);
    #0.2;
    core_reset_assert();
    ahb_hresetn = 1'b0;
    repeat (13) @(posedge hclk);
    #0.2;
    ahb_hresetn = 1'b1;
    core_reset_release(5);
    xf_clear();
    xf_push(1'b0, REG_ID);
    xf_push(1'b1, REG_CTRL, 32'h1);
    ing_allowed = 1'b1;
    ahb_run();
    if (xf_resp[0] !== OKAY) fail("ID read in the first cycle after both resets gave ERROR");
    check_id(xf_rdata[0], "ID in the first cycle after both resets");
    resp = xf_resp[1];
    wait_core_ready();
    expect_read(REG_CTRL, resp == OKAY ? 32'h1 : 32'h0, OKAY, "CTRL after a write racing the core reset");
    ing_allowed = resp == OKAY;
    write_ctrl(32'h1);
    expect_counters_zero("counter after both resets");
    ing_gap_percent = 0;
    egr_mode = EGR_READY;
    run_phase(5);
    check_counters(2);
    check_image(2);

    // TEST MODE
    // With test_mode at 1 the synchronizer is bypassed, so core_rst_n clears the core at once and
    // ing_ready falls before the next core_clk edge.
    @(negedge core_clk);
    test_mode = 1'b1;
    #1.0;
    if (ing_ready !== 1'b1) fail("ing_ready low before the core reset in test mode");
    core_reset_assert();
    #1.0;
    if (ing_ready !== 1'b0) fail("ing_ready still high 1 ns into a core reset in test mode");
    repeat (16) @(posedge core_clk);
    #0.5;
    core_reset_release(6);
    repeat (4) @(posedge core_clk);
    test_mode = 1'b0;
    wait_core_ready();
    expect_read(REG_CTRL, 32'h0, OKAY, "CTRL after a core reset in test mode");
    expect_counters_zero("counter after a core reset in test mode");
    finish_quietly();
  endtask

  // RESETS IN EACH CYCLE OF A TABLE ACCESS
  localparam int OP_LOW_WRITE = 0;
  localparam int OP_HIGH_WRITE = 1;
  localparam int OP_LOW_READ = 2;

  logic [63:0] sweep_value [4];
  int sweep_frames = 0;

  // one frame through the engine, then the frame counters since the last core reset
  task automatic sweep_traffic();
    egress_rewind();
    ing_start(phase_start[1], phase_end[1]);
    ing_wait();
    egress_wait(1);
    sweep_frames++;
    expect_read(REG_FRAMES_IN, sweep_frames, OKAY, "FRAMES_IN in the sweep");
    expect_read(REG_FRAMES_IN + 16'd4, sweep_frames, OKAY, "FRAMES_OUT in the sweep");
  endtask

  realtime last_core_rise = 0;
  always @(posedge core_clk) last_core_rise = $realtime;

  // Waits for an hclk falling edge whose distance to the last core_clk rising edge lies in
  // the given third of the core_clk period. The phase moves by 2.3 ns every hclk cycle.
  task automatic align_phase(input int bucket);
    real period = 2.0 * core_half_ns;
    for (int i = 0; i < 20; i++) begin
      @(negedge hclk);
      if (int'($floor(3.0 * ($realtime - last_core_rise) / period)) == bucket) return;
    end
    fail("clock phase not found");
  endtask

  task automatic sweep_one(input int kind, input int operation, input int offset, input int target,
                           input int bucket = -1);
    logic [15:0] addr = 16'(setup_spare(target));
    logic [15:0] other = 16'(setup_spare(1));
    logic [63:0] old = sweep_value[target];
    logic [63:0] fresh = {random32(), random32()};
    logic [63:0] value;
    bit aborted, resp;
    string where = $sformatf("%s reset at cycle %0d of a %s of word %04h", kind == 0 ? "core" : kind == 1 ? "AHB" : "both",
                             offset, operation == OP_LOW_WRITE ? "low-half write" :
                             operation == OP_HIGH_WRITE ? "high-half write" : "low-half read", addr);
    if (addr < DESC_BASE) fresh[63] = 1'b0;
    if (operation == OP_HIGH_WRITE) expect_write(addr, fresh[31:0], OKAY, "low half before the sweep");
    if (bucket >= 0) align_phase(bucket);
    fork
      begin
        xf_clear();
        if (operation == OP_LOW_READ) xf_push(1'b0, addr);
        else xf_push(1'b1, addr + (operation == OP_HIGH_WRITE ? 16'd4 : 16'd0),
                     operation == OP_HIGH_WRITE ? fresh[63:32] : fresh[31:0]);
        ahb_go(aborted);
        resp = aborted ? ERROR : xf_resp[0];
        if (!aborted && operation == OP_LOW_READ && resp == OKAY && xf_rdata[0] !== old[31:0])
          fail({"low half read returned wrong data, ", where});
      end
      begin
        @(negedge hclk);
        @(posedge hclk);
        if (kind == 1) repeat (offset) @(posedge hclk);
        else repeat (offset) @(posedge core_clk);
        #0.3;
        if (kind != 1) core_reset_assert();
        if (kind != 0) ahb_hresetn = 1'b0;
        if (kind == 1) begin
          repeat (4) @(posedge hclk);
          #0.2;
          ahb_hresetn = 1'b1;
        end else begin
          fork
            if (kind == 2) begin
              repeat (4) @(posedge hclk);
              #0.2;
              ahb_hresetn = 1'b1;
            end
            begin
              repeat (16) @(posedge core_clk);
              #0.5;
              core_reset_release(0);
            end
          join
        end
      end
    join

    // A cut write must not land on the next access's word, so another word is read first.
    if (kind == 1 && operation != OP_LOW_READ) begin
      word_read(other, value);
      if (value !== sweep_value[1]) fail({"another word reads wrong after a reset, ", where});
    end

    // the staging register and holder are empty, and the word is whole
    if (operation == OP_LOW_READ) begin
      half_read(addr, 1, 32'h0, ERROR, {"high read after ", where});
    end else begin
      half_write(addr, 1, fresh[63:32], ERROR, {"high write after ", where});
    end
    if (kind != 1) wait_core_ready();
    if (operation == OP_LOW_READ) begin
      word_read(other, value);
      if (value !== sweep_value[1]) fail({"another word reads wrong after a reset, ", where});
    end
    word_read(addr, value);
    if (operation == OP_HIGH_WRITE && resp == OKAY && value !== fresh)
      fail($sformatf("acknowledged write lost: reads %016h, old %016h, new %016h, %s", value, old, fresh, where));
    if (value !== old && !(operation == OP_HIGH_WRITE && value === fresh))
      fail($sformatf("word reads %016h, expected %016h or the new %016h, %s", value, old, fresh, where));
    sweep_value[target] = value;
    if (kind != 0 && operation != OP_LOW_READ) begin
      word_read(other, value);
      if (value !== sweep_value[1]) fail({"another word changed after a reset, ", where});
    end

    if (kind != 1) begin
      sweep_frames = 0;
      expect_read(REG_CTRL, 32'h0, OKAY, "CTRL after core reset in the sweep");
      write_ctrl(32'h1);
    end
    sweep_traffic();
  endtask

  // LATE AHB RESET
  // ahb_hresetn may fall up to 5.5 ns after an hclk edge. Here it falls just after the core_clk
  // edge that first samples a high-half write's request, which the core then takes two edges later,
  // and the bus shows another word from the reset on. The write must land whole on its own word or
  // not at all.
  int late_landed = 0;

  task automatic sweep_late_ahb_reset(input int target);
    logic [15:0] addr = 16'(setup_spare(target));
    logic [15:0] other = 16'(setup_spare(1));
    logic [63:0] old = sweep_value[target];
    logic [63:0] fresh = {random32(), random32()};
    logic [63:0] value;
    real period = 2.0 * core_half_ns;
    realtime request_edge, core_edge;
    if (addr < DESC_BASE) fresh[63] = 1'b0;
    expect_write(addr, fresh[31:0], OKAY, "low half before a late AHB reset");

    // The request rises on the second hclk edge after the address phase.
    for (int i = 0; i < 40; i++) begin
      @(negedge hclk);
      request_edge = $realtime + 5.0 * hclk_half_ns;
      core_edge = last_core_rise + period * $ceil((request_edge - last_core_rise) / period);
      if (core_edge - request_edge > 4.65 && core_edge - request_edge < 5.45) break;
      if (i == 39) fail("clock phase for a late AHB reset not found");
    end
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = addr + 16'd4;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_hburst = SINGLE;
    @(negedge hclk);
    ahb_hwdata = fresh[63:32];
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = other;
    ahb_hwrite = 1'b0;
    #(core_edge + 0.05 - $realtime);
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.2;
    ahb_hresetn = 1'b1;

    half_write(addr, 1, fresh[63:32], ERROR, "high write after a late AHB reset");
    word_read(other, value);
    if (value !== sweep_value[1])
      fail($sformatf("word %04h reads %016h after a late AHB reset of a write to %04h", other, value, addr));
    word_read(addr, value);
    if (value !== old && value !== fresh)
      fail($sformatf("word %04h reads %016h after a late AHB reset, expected %016h or the new %016h", addr, value,
                     old, fresh));
    if (value === fresh) late_landed++;
    sweep_value[target] = value;
  endtask

  task automatic run_sweep();
    int span_hclk, span_core, iteration = 0;
    int targets [3] = '{0, 2, 3};
    bit aborted;
    watchdog_ns = 8_000_000;
    load_case("sweep");
    initial_reset();
    start_engine();
    for (int i = 0; i < 4; i++) sweep_value[i] = setup_spare_value(i);
    ing_gap_percent = 0;
    egr_mode = EGR_DROPS;
    sweep_traffic();

    // the longest table access sets the sweep's span, plus the handshake's return to idle
    xf_clear();
    push_word_write(16'(setup_spare(0)), sweep_value[0]);
    push_word_read(16'(setup_spare(0)));
    xf_gap = 1;
    ahb_run();
    xf_gap = 0;
    span_hclk = 0;
    for (int i = 0; i < 4; i++)
      if (int'(xf_ended[i] - xf_taken[i]) > span_hclk) span_hclk = int'(xf_ended[i] - xf_taken[i]);
    span_hclk = span_hclk + 6;
    span_core = (span_hclk * 10 + 6) / 7;
    $display("sweep: table access of %0d hclk cycles, sweeping %0d hclk and %0d core_clk cycles",
             span_hclk - 6, span_hclk, span_core);

    // A high-half write is swept on every table path: the routing table, a descriptor bank, and
    // an image bank's pipeline at three phases of the clocks. A low-half write only fills the
    // staging register, so one word will do.
    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 3; operation++)
        for (int offset = 0; offset <= (kind == 1 ? span_hclk : span_core); offset++)
          for (int t = 0; t < 5; t++) begin
            if (operation == OP_LOW_WRITE && t != offset % 3) continue;
            if (operation == OP_LOW_READ && (t == 1 || t > 2)) continue;
            sweep_one(kind, operation, offset, targets[t > 2 ? 2 : t],
                      operation == OP_HIGH_WRITE && t >= 2 ? t - 2 : -1);
            iteration++;
          end
    $display("sweep: %0d resets", iteration);
    for (int t = 0; t < 12; t++) sweep_late_ahb_reset(targets[t % 3]);
    if (late_landed == 0) fail("no late AHB reset met a write that the core had taken");
    $display("sweep: %0d late AHB resets, %0d writes landed", 12, late_landed);
    for (int i = 0; i < 6; i++)
      expect_read(REG_FRAMES_IN + 16'(4 * i), i < 2 ? sweep_frames : 0, OKAY, "counter at the end of the sweep");
    check_image(0);
    finish_quietly();
  endtask

  // BANK CONFLICTS, AND AN ENTRY MOVED TO ANOTHER LANE
  // GRANT_WAIT is the interface's longest wait of an image request for its grant at LANES = 4.
  // FRAME_LATENCY covers the rest of a frame's way through a lane and egress: its descriptor reads,
  // source load, insert tail and copy, and the beats of other lanes' frames ahead of it at egress.
  localparam int GRANT_WAIT = 10;
  localparam int FRAME_LATENCY = 64;

  task automatic run_banks();
    logic [31:0] status;
    logic [63:0] value;
    logic [63:0] final_value;
    int watched;
    int image_idle = 0;
    int image_worst = 0;
    int grant_hclk;
    int desc_idle = 0;
    int walk_reads = 0;
    bit seen_busy = 1'b0;
    bit resp;
    watchdog_ns = 3_000_000;
    load_case("banks");
    watched = int'(param(0));
    final_value = {param(2), param(1)};
    initial_reset();
    start_engine();
    ing_gap_percent = 0;
    egr_mode = EGR_READY;
    run_phase(1);
    check_counters(0);
    check_image(0);

    // frames queued for lane 0 while software invalidates their entry
    egr_mode = EGR_HOLD;
    ing_start(phase_start[2], phase_end[2]);
    ing_wait();
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_LANE_STATUS, status, resp);
      if (status[16]) break;
    end
    if (!status[16]) fail("ingress does not become idle");
    write_setup(8'h03);
    ing_start(phase_start[3], phase_end[3]);
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_LANE_STATUS, status, resp);
      word_read(IMAGE_BASE + 16'(8 * watched), value);
      if (!status[0]) begin
        seen_busy = 1'b1;
      end else begin
        if (value !== final_value)
          fail($sformatf("lane 0 idle before its last frame's update: word %0d reads %016h, expected %016h",
                         watched, value, final_value));
        break;
      end
    end
    if (!seen_busy) fail("lane 0 was idle at the first look, so the idle bit was not tested");
    if (!status[0]) fail("lane 0 does not become idle");
    ing_wait();
    wait_idle();

    // the entry moves to lane 1, and its frames leave in arrival order
    write_setup(8'h04);
    ing_start(phase_start[4], phase_end[4]);
    ing_wait();
    egr_mode = EGR_DROPS;
    egress_wait(4);
    wait_idle();
    check_counters(1);
    check_image(1);

    // GRANT BOUND
    // Every lane floods one image bank, a bank at a time, while AHB reads a constant word of it. A
    // request waits at most GRANT_WAIT core_clk cycles for its grant, so each read may take that much
    // longer than on an idle bank, and each frame of a lane leaves within its accesses' waits and
    // grants after the one before it. The idle reads start a few hclk cycles apart, so they meet the
    // two clocks at different phases.
    for (int i = 0; i < 12; i++) begin
      int cycles;
      repeat (i) @(negedge hclk);
      timed_word_read(IMAGE_BASE + 16'(8 * param(3 + i % 4)), value, cycles);
      if (cycles > image_idle) image_idle = cycles;
    end
    grant_hclk = int'($ceil(GRANT_WAIT * core_half_ns / hclk_half_ns));
    egr_mode = EGR_READY;
    for (int bank = 0; bank < 4; bank++) begin
      logic [15:0] addr = IMAGE_BASE + 16'(8 * param(3 + bank));
      gap_limit = longint'(param(7)) * (GRANT_WAIT + 1) + FRAME_LATENCY;
      gap_start = core_cycles;
      ing_start(phase_start[5 + bank], phase_end[5 + bank]);
      while (ing_next < ing_stop || egress_pending(5 + bank)) begin
        int cycles;
        timed_word_read(addr, value, cycles);
        if (value !== setup_word(addr))
          fail($sformatf("constant word %04h reads %016h while every lane updates its bank", addr, value));
        if (cycles > image_worst) image_worst = cycles;
        if (cycles > image_idle + grant_hclk)
          fail($sformatf("AHB read of image bank %0d takes %0d hclk cycles while every lane updates it, over %0d",
                         bank, cycles, image_idle + grant_hclk));
      end
      gap_limit = 0;
      wait_idle();
    end
    $display("banks: image reads of %0d hclk cycles idle and at most %0d in the flood, frames at most %0d core_clk cycles apart",
             image_idle, image_worst, gap_worst);
    check_counters(2);
    check_image(2);

    // RECEIVE PACING
    // Every lane walks receive lists that update nothing, so only the pacing spaces its descriptor
    // reads. AHB takes a descriptor bank in a cycle that its lane leaves free, so each read of a
    // descriptor may take one core_clk cycle longer than on an idle bank.
    write_setup(8'h09);
    for (int i = 0; i < 12; i++) begin
      int cycles;
      repeat (i) @(negedge hclk);
      timed_word_read(16'(param(8 + i % 4)), value, cycles);
      if (cycles > desc_idle) desc_idle = cycles;
    end
    ing_start(phase_start[9], phase_end[9]);
    status = 32'h0;
    for (int i = 0; i < 400 && (ing_next < ing_stop || status[3:0] != 4'hF); i++) begin
      logic [15:0] addr = 16'(param(8 + i % 4));
      int cycles;
      timed_word_read(addr, value, cycles);
      if (value !== setup_word(addr, 8'h09)) fail($sformatf("descriptor %04h reads %016h during a walk", addr, value));
      if (cycles > desc_idle + 1)
        fail($sformatf("AHB read of descriptor bank %0d takes %0d hclk cycles while its lane walks, over %0d",
                       i % 4, cycles, desc_idle + 1));
      reg_read(REG_LANE_STATUS, status, resp);
      if (status[3:0] != 4'hF) walk_reads++;
    end
    if (walk_reads < 16) fail($sformatf("only %0d descriptor reads during the walks", walk_reads));
    wait_idle();
    $display("banks: descriptor reads of %0d hclk cycles idle, %0d of them during the walks", desc_idle, walk_reads);
    check_counters(3);
    finish_quietly();
  endtask

  // CORE STATUS AROUND AN AHB RESET
  // Each round ends by writing a whole image word, the target of the next round's low-half write.
  logic [15:0] status_word = IMAGE_BASE;
  logic [63:0] status_value = 64'h0;
  bit          status_known = 1'b0;
  longint      ahb_release_cycle = 0;

  // in hclk cycles, at least 4 of each clock
  function automatic int ahb_reset_minimum();
    int cycles = int'($ceil(4.0 * core_half_ns / hclk_half_ns));
    return cycles > 4 ? cycles : 4;
  endfunction

  task automatic push_first_accesses(input bit write_first, input int reads_before, input int reads_after);
    logic [31:0] low = status_value[31:0] ^ (random32() | 32'h1);
    xf_clear();
    if (write_first) xf_push(1'b1, status_word, low);
    repeat (reads_before) xf_push(1'b0, REG_AHB_STATUS);
    if (!write_first) xf_push(1'b1, status_word, low);
    xf_push(1'b0, REG_CTRL);
    repeat (reads_after) xf_push(1'b0, REG_AHB_STATUS);
  endtask

  // The status bit can only fall after core_rst_n rises, so a list that ends with the port still
  // low must see 1 in every AHB_STATUS read.
  task automatic check_first_accesses(input string what);
    if (xf_taken[0] != ahb_release_cycle + 1)
      fail($sformatf("%s: first transfer taken %0d hclk cycles after the AHB reset", what,
                     xf_taken[0] - ahb_release_cycle));
    if (!core_in_reset) fail({what, ": core_rst_n released before the first accesses ended"});
    for (int i = 0; i < xf_count; i++) begin
      string where = $sformatf("%s, transfer %0d in hclk cycle %0d after the AHB reset", what, i + 1,
                               xf_taken[i] - ahb_release_cycle);
      if (xf_addr[i] == REG_AHB_STATUS) begin
        if (xf_resp[i] != OKAY) fail({where, ": AHB_STATUS read gave ERROR"});
        if (xf_rdata[i] !== 32'h1)
          fail($sformatf("%s: AHB_STATUS reads %08h with core_rst_n low, expected 00000001 (core_in_reset 1)",
                         where, xf_rdata[i]));
      end else if (xf_resp[i] != ERROR) begin
        fail($sformatf("%s: %s gave OKAY with core_rst_n low, expected ERROR", where,
                       xf_write[i] ? $sformatf("low-half write of image word %0d", (xf_addr[i] - IMAGE_BASE) / 8)
                                   : "CTRL read"));
      end
    end
  endtask

  task automatic check_after_core_reset(input string what);
    logic [63:0] fresh = {random32(), random32()};
    wait_core_ready();
    half_write(status_word, 1, ~status_value[63:32], ERROR, {what, ", high half after the failed low half"});
    if (status_known) expect_word(status_word, status_value, {what, ", word after the failed low half"});
    expect_read(REG_CTRL, 32'h0, OKAY, {what, ", CTRL after the core reset"});
    status_word = IMAGE_BASE + 16'(8 * between(0, 2047));
    word_write(status_word, fresh);
    expect_word(status_word, fresh, {what, ", word written after the core reset"});
    status_value = fresh;
    status_known = 1'b1;
  endtask

  // AHB reset at its minimum length inside a core reset of 70 core_clk cycles
  task automatic status_in_core_reset(input int round, input bit write_first);
    string what = $sformatf("round %0d, AHB reset inside a core reset, %s first", round,
                            write_first ? "low-half write" : "AHB_STATUS read");
    repeat (between(0, 9)) @(posedge hclk);
    @(negedge hclk);
    #(0.1 * between(1, 49));
    fork
      begin
        core_reset_assert();
        repeat (70) @(posedge core_clk);
        #0.5;
        core_reset_release(0);
      end
      begin
        wait_core_in_reset();
        expect_read(REG_AHB_STATUS, 32'h1, OKAY, {what, ", before the AHB reset"});
        repeat (between(0, 5)) @(posedge hclk);
        ahb_reset_pulse(ahb_reset_minimum());
        ahb_release_cycle = hclk_cycles;
        push_first_accesses(write_first, 1, 1);
        ahb_run();
        check_first_accesses(what);
      end
    join
    check_after_core_reset(what);
  endtask

  // Both resets asserted together, ahb_hresetn released first and core_rst_n 50 core_clk cycles later.
  // The first round starts from time 0 with both resets low.
  task automatic status_after_both(input int round, input bit write_first);
    int longest = ahb_reset_minimum() > 7 ? ahb_reset_minimum() : 7;
    string what = $sformatf("round %0d, %s with ahb_hresetn released first, %s first", round,
                            round == 1 ? "power-up" : "both resets", write_first ? "low-half write" : "AHB_STATUS read");
    if (round == 1) begin
      core_reset_assert();
      ahb_hresetn = 1'b0;
      fork
        begin
          repeat (3) @(negedge core_clk);
          checks_on = 1'b1;
        end
      join_none
    end else begin
      repeat (between(0, 9)) @(posedge hclk);
      #0.2;
      core_reset_assert();
      ahb_hresetn = 1'b0;
    end
    repeat (between(ahb_reset_minimum(), longest)) @(posedge hclk);
    #0.2;
    ahb_hresetn = 1'b1;
    ahb_release_cycle = hclk_cycles;
    fork
      begin
        repeat (50) @(posedge core_clk);
        #0.5;
        core_reset_release(0);
      end
      begin
        push_first_accesses(write_first, 2, 0);
        ahb_run();
        check_first_accesses(what);
      end
    join
    check_after_core_reset(what);
  endtask

  task automatic run_core_status();
    watchdog_ns = 200_000;
    status_after_both(1, 1'b0);
    for (int round = 2; round <= 9; round++) status_in_core_reset(round, round % 2 == 1);
    for (int round = 10; round <= 16; round++) status_after_both(round, round % 2 == 0);
    finish_quietly();
  endtask
