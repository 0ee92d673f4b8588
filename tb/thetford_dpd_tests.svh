// Thetford-DPD testbench scenarios

  // ---------------------------------------------------------------------------
  // Sustained workload, power windows and figures

  realtime load_start_time = 0;
  realtime load_end_time = 0;
  int measure_groups = 0;

  always @(posedge clk_f) begin : load_window
    if (measure && phase_h && up_valid && !reset_f) begin
      measure_groups++;
      if (measure_groups == 16)
        load_start_time = $realtime;
      if (measure_groups == 240)
        load_end_time = $realtime;
    end
  end

  task automatic test_workload();
    realtime idle_start;
    realtime idle_end;
    logic [63:0] words [$];
    logic [31:0] seen;
    real per_cycle [2];
    int latency;

    // sustained burst from the reference vectors
    measure = 1;
    measure_words = '{0, 0};
    measure_groups = 0;
    idle_noise = 0;
    play_case("workload", 7);
    measure = 0;
    for (int branch = 0; branch < 2; branch++) begin
      if (measure_words[branch] == 0)
        fail("no valid output words in the workload");
      per_cycle[branch] = 8.0 * measure_words[branch] / (measure_last[branch] - measure_first[branch] + 1);
    end
    latency = (measure_last[0] > measure_last[1] ? measure_last[0] : measure_last[1]) - measure_capture;
    note($sformatf("workload: %0d and %0d valid words, last group captured at clk_f %0d, last word launched at %0d",
                   measure_words[0], measure_words[1], measure_capture, measure_last[0]));
    $display("FIGURE samples_per_cycle %0.3f", per_cycle[0] < per_cycle[1] ? per_cycle[0] : per_cycle[1]);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE load_start_ns %0.3f", load_start_time);
    $display("FIGURE load_end_ns %0.3f", load_end_time);
    if (latency != 12)
      fail($sformatf("latency %0d clk_f cycles, 12 expected", latency));

    // receive slot: clk_q traffic with up_valid low
    wait_cycles(16);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    expect_status(8'h00, 8'h80, "gate closed in the receive slot");
    for (int index = 0; index < 64; index++)
      words.push_back({$urandom(), $urandom()});
    write_library(1, 128, words);
    for (int index = 0; index < 6; index++) begin
      read_register(REG_STATUS, seen);
      read_register(REG_ACTIVE, seen);
      read_register(REG_LIB_PTR, seen);
    end
    expect_status(8'h00, 8'h80, "gate still closed");
    idle_end = $realtime;
    $display("FIGURE idle_end_ns %0.3f", idle_end);
    note($sformatf("receive slot from %0.1f to %0.1f ns", idle_start, idle_end));
  endtask

  // ---------------------------------------------------------------------------
  // Swaps

  task automatic load_and_swap_in_burst(input int set);
    write_set(0, set, random_set(0));
    write_set(1, set, random_set(0));
    load_set_into(set, 2'b11);
    wait_load_idle();
    arm_swap(2'b11);
    wait_armed();
  endtask

  bit load_offsets [64];

  // LOAD windows around the swap edge
  localparam int LOAD_WINDOW_FIRST = -12;
  localparam int LOAD_WINDOW_LAST = 9;

  function automatic bit load_windows_hit();
    for (int first = LOAD_WINDOW_FIRST; first <= LOAD_WINDOW_LAST; first++) begin
      bit seen_one;
      seen_one = 0;
      for (int offset = first; offset < first + 4; offset++)
        seen_one |= load_offsets[offset + 32];
      if (!seen_one)
        return 0;
    end
    return 1;
  endfunction

  task automatic test_swap();
    logic [31:0] seen;
    int base;
    int pointer_before;

    // reference case with a swap between back-to-back slots
    play_case("swap", 10);
    install_sets(20, random_set(0), 20, random_set(1));

    // swap across a one-group gap
    note("swap across a one-group gap");
    write_set(0, 21, random_set(0));
    write_set(1, 21, random_set(0));
    load_set_into(21, 2'b11);
    wait_load_idle();
    send_burst(1, 1);
    auto_fill = 1;
    arm_swap(2'b11);
    wait_armed();
    wait_cycles(4);
    auto_fill = 0;
    send_idle(1);
    send_burst(30, 1);
    wait_drained();
    if (active_id[0] != 21 || active_id[1] != 21)
      fail("swap across the gap did not take effect");
    check_register(REG_ACTIVE);

    // swaps between back-to-back slots, up_valid high throughout
    note("swaps between back-to-back slots");
    send_burst(1, 1);
    auto_fill = 1;
    for (int round = 0; round < 3; round++) begin
      load_and_swap_in_burst(22 + round);
      wait_cycles($urandom_range(0, 7));
      send_burst(1, 1);
      wait_groups_sent();
      wait_cycles(20);
      if (active_id[0] != 22 + round || active_id[1] != 22 + round)
        fail("swap at a back-to-back slot did not take effect");
    end
    wait_drained();
    check_register(REG_ACTIVE);

    // swap armed during a load, LOAD while busy, SWAP while pending
    note("swap armed during a load");
    write_set(0, 26, random_set(0));
    load_set_into(26, 2'b01);
    wait_load_idle();
    arm_swap(2'b01);
    write_set(0, 27, random_set(0));
    write_set(1, 27, random_set(0));
    write_set(1, 28, random_set(0));
    write_register(REG_LOAD, 32'h0000031b);
    expect_status(8'h03, 8'h07, "load waits for the swap of branch a");
    arm_swap(2'b10);
    write_register(REG_LOAD, 32'h0000021c);
    arm_swap(2'b01);
    expect_status(8'h07, 8'h07, "swap of branch b armed during the load");
    check_register(REG_ACTIVE);
    send_burst(20, 1);
    wait_drained();
    wait_armed();
    expect_status(8'h04, 8'h07, "load done after the first swap, swap of branch b pending");
    if (active_id[0] != 26 || active_id[1] != 24)
      fail("bench: unexpected sets after the first slot");
    check_register(REG_ACTIVE);
    send_burst(20, 1);
    wait_drained();
    expect_status(8'h00, 8'h07, "both swaps done");
    if (active_id[0] != 26 || active_id[1] != 27)
      fail("bench: unexpected sets after the second slot");
    check_register(REG_ACTIVE);
    check_register(REG_LOAD);
    send_burst(10, 1);
    wait_drained();

    // stream writes to the set that a load reads
    note("stream writes to the set being loaded");
    write_set(0, 30, random_set(0));
    for (int round = 0; round < 5; round++) begin
      int lead [5];
      lead = '{2, 3, 5, 8, 12};
      base = 60 - lead[round];
      write_register(REG_LIB_PTR, base);
      pointer_before = base;
      for (int index = 0; index < 16; index++)
        beat_queue.push_back({$urandom(), $urandom()});
      load_set_into(30, 2'b01);
      note($sformatf("round %0d: %0d library states possible for the load", round, load_snapshot_count[0]));
      wait_beats_done();
      wait_load_idle();
      read_register(REG_LIB_PTR, seen);
      if (seen[8:0] != 9'(pointer_before + 16))
        fail($sformatf("LIB_PTR %03h after 16 beats from %03h", seen[8:0], pointer_before));
      arm_swap(2'b01);
      wait_armed();
      send_burst(8, 1);
      wait_drained();
      if (candidate_count[0] > 0)
        fail("bench: the loaded set was not decided");
    end

    // LOAD in every clk_q cycle around the swap edge of an armed swap
    note("LOAD written around the slot start of an armed swap");
    for (int set = 50; set < 54; set++) begin
      write_set(0, set, random_set(0));
      write_set(1, set, random_set(0));
    end
    for (int offset = 0; offset < 64; offset++)
      load_offsets[offset] = 0;
    // Sweep the burst against the write, and start each later pass of 48
    // rounds 3 clk_f cycles further into clk_cfg, until every window is hit.
    // One clk_f cycle of burst delay can move the access by a whole clk_q
    // cycle, so a single pass skipped a window from some start states.
    for (int round = 0; round < 144 && !load_windows_hit(); round++) begin
      int first_set;
      int next_set;
      int access_edge;
      int fire_at;
      first_set = 50 + round % 2;
      next_set = 52 + round % 2;
      load_set_into(first_set, 2'b11);
      wait_load_idle();
      arm_swap(2'b11);
      wait_armed();
      wait_cycles(4 + 3 * (round / 48));
      fire_at = NEVER;
      @(negedge clk_cfg);
      fork
        begin
          wait_cycles(round % 48);
          send_burst(1, 1);
          while (fire_edge[0] < cycle)
            @(edge_done);
          fire_at = fire_edge[0];
          send_burst(7, 0);
        end
        write_register(REG_LOAD, {22'b0, 2'b11, 1'b0, 7'(next_set)});
        begin
          int edges;
          @(posedge cfg_req);
          @(posedge clk_cfg);
          edges = 0;
          while (edges < 3) begin
            @(edge_done);
            if (last_q_edge == cycle)
              edges++;
          end
          access_edge = cycle;
        end
      join
      wait_drained();
      wait_load_idle();
      if (active_id[0] != first_set || active_id[1] != first_set)
        fail($sformatf("LOAD performed %0d clk_f cycles from the swap: the slot ran on sets %0d and %0d, not %0d",
                       access_edge - fire_at, active_id[0], active_id[1], first_set));
      note($sformatf("LOAD performed %0d clk_f cycles from the swap edge, slot on set %0d", access_edge - fire_at, first_set));
      if (access_edge - fire_at > -32 && access_edge - fire_at < 32)
        load_offsets[access_edge - fire_at + 32] = 1;
    end

    // every clk_q cycle from 12 clk_f cycles before the swap edge to 12 after
    for (int first = LOAD_WINDOW_FIRST; first <= LOAD_WINDOW_LAST; first++) begin
      bit seen_one;
      seen_one = 0;
      for (int offset = first; offset < first + 4; offset++)
        seen_one |= load_offsets[offset + 32];
      if (!seen_one)
        fail($sformatf("bench: no LOAD performed from %0d to %0d clk_f cycles after the swap edge", first, first + 3));
    end
    note("LOAD performed in every clk_q cycle from 12 clk_f cycles before to 12 after the swap edge, slot on its set each time");

    // arm within 8 clk_f cycles of a slot start
    note("arms close to slot starts");
    allow_maybe = 1;
    for (int round = 0; round < 4; round++) begin
      write_set(0, 40 + round, random_set(0));
      write_set(1, 40 + round, random_set(0));
      load_set_into(40 + round, 2'b11);
      wait_load_idle();
      auto_slot_period = 6;
      auto_count = 0;
      send_burst(1, 1);
      auto_fill = 1;
      wait_cycles($urandom_range(0, 12));
      arm_swap(2'b11);
      while (swap_pending(0) || swap_pending(1) || candidate_count[0] > 0 || candidate_count[1] > 0)
        @(edge_done);
      wait_cycles(20);
      auto_fill = 0;
      auto_slot_period = 0;
      wait_drained();
      if (active_id[0] != 40 + round || active_id[1] != 40 + round)
        fail("swap armed near a slot start never fired");
    end
    allow_maybe = 0;
    check_register(REG_ACTIVE);
    expect_status(8'h00, 8'h07, "nothing pending at the end");
  endtask

  // ---------------------------------------------------------------------------
  // Bursts with short gaps

  task automatic gap_pattern();
    send_burst(20, 1);
    send_idle(1);
    send_burst(7, $urandom_range(0, 1));
    send_idle(2);
    send_burst(13, 0);
    send_idle(3);
    send_burst(1, 1);
    send_idle(1);
    send_burst(1, 0);
    send_idle(2);
    send_burst(2, 0);
    send_idle(40);
    send_burst(30, 1);
    send_idle(1);
    send_burst(5, 0);
    wait_drained();
  endtask

  task automatic test_gaps();
    int delays [4][2];
    delays = '{'{0, 0}, '{5, 13}, '{15, 8}, '{1, 7}};
    install_sets(5, random_set(0), 6, random_set(0));
    for (int round = 0; round < 4; round++) begin
      note($sformatf("gaps at delays %0d and %0d", delays[round][0], delays[round][1]));
      write_register(REG_DELAY, {20'b0, 4'(delays[round][1]), 4'b0, 4'(delays[round][0])});
      sample_style = round == 3 ? 9 : 0;
      gap_pattern();
    end
    sample_style = 0;

    // gate state seen through STATUS
    send_burst(400, 1);
    wait_cycles(40);
    expect_status(8'h80, 8'h80, "gate open in a burst");
    wait_drained();
    expect_status(8'h00, 8'h80, "gate closed after the burst");

    // full-range and end-of-range sets
    for (int round = 0; round < 6; round++) begin
      install_sets(7 + round, random_set(1 + round % 2), 15 + round, random_set(1 + round % 2));
      sample_style = round % 3 == 2 ? 9 : 0;
      send_burst(40, 1);
      send_idle(1);
      send_burst(10, 0);
      wait_drained();
    end
    sample_style = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Branch delay

  task automatic test_delay();
    int changes [5][4];
    play_case("delay", 40);
    install_sets(9, random_set(0), 10, random_set(0));

    // every delay on both branches
    for (int delay = 0; delay < 16; delay++) begin
      write_register(REG_DELAY, {20'b0, 4'(15 - delay), 4'b0, 4'(delay)});
      check_register(REG_DELAY);
      send_burst(6, 1);
      send_idle(1);
      send_burst(3, 0);
      wait_drained();
    end

    // changes while samples flow
    changes = '{'{2, 9, 11, 0}, '{0, 15, 15, 0}, '{7, 8, 8, 7}, '{13, 1, 1, 13}, '{4, 4, 5, 3}};
    for (int round = 0; round < 5; round++) begin
      note($sformatf("delay change from %0d/%0d to %0d/%0d in a burst",
                     changes[round][0], changes[round][1], changes[round][2], changes[round][3]));
      write_register(REG_DELAY, {20'b0, 4'(changes[round][1]), 4'b0, 4'(changes[round][0])});
      send_burst(1, 1);
      auto_fill = 1;
      wait_cycles(20 + $urandom_range(0, 9));
      write_register(REG_DELAY, {20'b0, 4'(changes[round][3]), 4'b0, 4'(changes[round][2])});
      wait_cycles(30);
      wait_drained();
    end
    write_register(REG_DELAY, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Capture and readout

  task automatic wait_readout_done(input int limit);
    int waited;
    waited = 0;
    while (readout_state != READOUT_IDLE) begin
      @(edge_done);
      waited++;
      if (waited > limit)
        fail($sformatf("readout not finished after %0d clk_f cycles (%0d words sent)", limit, readout_index));
    end
  endtask

  task automatic test_capture();
    group_t item;
    install_sets(11, random_set(0), 12, random_set(0));

    // arm, then groups that must not start the capture
    note("capture over a burst");
    write_register(REG_CAPTURE, 32'h1);
    wait_cycles(20);
    expect_status(8'h08, 8'h78, "capture pending");
    send_burst(10, 0);
    item.fill = 1'b0;
    item.valid = 1'b0;
    item.slot = 1'b1;
    item.data = noise_data();
    group_queue.push_back(item);
    send_idle(2);
    wait_drained();
    expect_status(8'h08, 8'h78, "capture still pending");

    // capture 256 groups with gaps inside
    send_burst(100, 1);
    send_idle(3);
    send_burst(120, 0);
    send_idle(1);
    send_burst(60, 1);
    wait_cycles(120);
    expect_status(8'h10, 8'h78, "capture busy");
    write_register(REG_CAPTURE, 32'h1);
    wait_drained();
    expect_status(8'h20, 8'h78, "capture done");
    if (capture_count != 1)
      fail("bench: capture did not complete");

    // readout from a burst into the receive slot, with backpressure
    note("readout with backpressure, starting in a burst");
    out_ready_percent = 60;
    auto_slot_period = 25;
    auto_count = 0;
    send_burst(1, 1);
    auto_fill = 1;
    wait_cycles(30);
    write_register(REG_READOUT, 32'h1);
    wait_cycles(200);
    write_register(REG_READOUT, 32'h1);
    write_register(REG_CAPTURE, 32'h1);
    expect_status(8'h48, 8'h78, "capture waits for the readout");
    wait_cycles(300);
    auto_fill = 0;
    auto_slot_period = 0;
    wait_groups_sent();
    wait_readout_done(40000);
    wait_cycles(40);
    expect_status(8'h08, 8'h78, "capture pending after the readout");

    // readout requested while the capture is pending
    note("readout requested while a capture is pending");
    out_ready_percent = 100;
    write_register(REG_READOUT, 32'h1);
    expect_status(8'h48, 8'h78, "readout waits for the capture");
    wait_cycles(100);
    send_burst(40, 1);
    send_idle(5);
    send_burst(230, 0);
    wait_drained();
    wait_readout_done(20000);
    expect_status(8'h20, 8'h78, "readout done");
    if (capture_count != 2 || readout_count != 2)
      fail("bench: captures or readouts missing");

    test_retain();
  endtask

  // ---------------------------------------------------------------------------
  // Capture buffer kept over rst_n while a capture waits for its slot start

  // Fill the buffer from a slot-start group and check that the capture ends
  task automatic retain_capture(input string what);
    int start_count;
    start_count = capture_count;
    write_register(REG_CAPTURE, 32'h1);
    wait_cycles(20);
    expect_status(8'h08, 8'h78, {what, ": capture pending"});
    send_idle(3);
    send_burst(280, 1);
    wait_drained();
    expect_status(8'h20, 8'h78, {what, ": capture done"});
    if (capture_count != start_count + 1)
      fail({"bench: capture did not complete (", what, ")"});
    for (int address = 0; address < 256; address++)
      if (!capture_known[address])
        fail($sformatf("bench: address %0d not known after a full capture (%s)", address, what));
  endtask

  // Arm a capture that no slot start follows
  task automatic retain_arm(input string what);
    write_register(REG_CAPTURE, 32'h1);
    wait_cycles(20);
    expect_status(8'h08, 8'h78, {what, ": second capture pending"});
  endtask

  // After the ready time read the whole buffer, which the bench compares word by word
  task automatic retain_readout(input string what);
    int start_count;
    wait ($realtime >= ready_time);
    wait_cycles(2);
    expect_status(8'h00, 8'h78, {what, ": no capture after rst_n"});
    start_count = readout_count;
    out_ready_percent = 100;
    write_register(REG_READOUT, 32'h1);
    wait_readout_done(20000);
    if (readout_count != start_count + 1)
      fail({"bench: readout did not complete (", what, ")"});
  endtask

  task automatic test_retain();
    group_t item;
    realtime fall;

    // invalid groups with a random up_slot while the second capture waits
    note("rst_n while a capture waits, invalid groups");
    retain_capture("invalid groups");
    idle_noise = 1;
    retain_arm("invalid groups");
    wait_cycles(100);
    pulse_reset(0, 0);
    idle_noise = 0;
    retain_readout("invalid groups");

    // valid groups without a slot start while the second capture waits
    note("rst_n while a capture waits, valid groups");
    retain_capture("valid groups");
    retain_arm("valid groups");
    auto_slot_period = 0;
    auto_fill = 1;
    wait_cycles(100);
    assert_rst_n();
    auto_fill = 1;
    #((RESET_CYCLES + 2) * period_ns);
    release_rst_n();
    retain_readout("valid groups");
    auto_fill = 0;

    // a slot-start group at the clk_h edge at which the clk_h reset acts:
    // rst_n falls just after clk_h edge 0, the synchronizer takes it at
    // edges 1 and 2, and the reset acts at edge 3, which takes the slot start
    note("rst_n while a capture waits, slot start at the edge where the reset acts");
    retain_capture("slot start at the reset edge");
    retain_arm("slot start at the reset edge");
    wait_cycles(50);
    do @(edge_done); while (!h_launch || reset_h);
    assert_rst_n();
    fall = $realtime;
    send_idle(2);
    item = valid_group(1'b1);
    group_queue.push_back(item);
    do @(edge_done); while (!reset_h);
    if (!(h_launch && up_valid && up_slot))
      fail("bench: the clk_h reset did not act at the edge of the slot-start group");
    #(fall + (RESET_CYCLES + 2) * period_ns - $realtime);
    release_rst_n();
    retain_readout("slot start at the reset edge");
  endtask

  // ---------------------------------------------------------------------------
  // Divider realignment

  task automatic realign(input int offset);
    int hold;
    while (last_q_edge != cycle)
      @(edge_done);
    repeat (offset)
      @(edge_done);
    @(negedge clk_f);
    sync = 1'b1;
    sync_edge = cycle + 1;
    sync_check_edge = sync_edge + 6;
    divider_settled = sync_check_edge;
    hold = (sync_check_edge - last_q_edge) % 4;
    realign_hold = hold;
    note($sformatf("sync sampled at clk_f %0d, %0d cycles after clk_q, dividers hold %0d", sync_edge, offset + 1, hold));
    wait_cycles(10);
    @(negedge clk_f);
    sync = 1'b0;
    wait_cycles(4);
  endtask

  task automatic test_sync();
    install_sets(13, random_set(0), 14, random_set(0));

    // between bursts
    for (int offset = 0; offset < 4; offset++) begin
      realign(offset);
      wait_cycles(12);
      send_burst(4, 1);
      wait_drained();
    end

    // rst_n alone after alignment, falling and rising at each clk_f phase of clk_q
    note("rst_n at each clk_f phase after alignment");
    for (int offset = 0; offset < 4; offset++) begin
      int edges_before;
      write_register(REG_DELAY, 32'h00000a05);
      while (last_q_edge != cycle)
        @(edge_done);
      repeat (offset)
        @(edge_done);
      #(period_ns * 0.5);
      edges_before = q_edge_count;
      assert_rst_n();
      #((RESET_CYCLES + offset) * period_ns);
      release_rst_n();
      note($sformatf("rst_n low for %0d clk_f cycles from phase %0d, %0d clk_q edges meanwhile",
                     RESET_CYCLES + offset, offset, q_edge_count - edges_before));
      if (q_edge_count - edges_before < 3)
        fail("clk_q stopped while rst_n was low");
      wait_port_ready();
      check_register(REG_DELAY);
      send_burst(4, 1);
      wait_drained();
    end

    // in bursts, where held cycles give zero words
    for (int round = 0; round < 8; round++) begin
      if (round == 4)
        write_register(REG_DELAY, 32'h00000c07);
      send_burst(1, 1);
      auto_fill = 1;
      wait_cycles(20);
      realign(round % 4);
      wait_cycles(30);
      wait_drained();
    end
    write_register(REG_DELAY, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Register map

  task automatic test_registers();
    logic [31:0] seen;
    logic [11:0] address;
    logic [11:0] unmapped [$];

    // every register
    note("register map");
    check_register(REG_ID);
    write_register(REG_ID, $urandom());
    check_register(REG_ID);
    expect_status(8'h00, 8'hff, "idle after reset");
    write_register(REG_STATUS, 32'hffffffff);
    expect_status(8'h00, 8'hff, "STATUS is read-only");
    write_register(REG_LIB_PTR, 32'hffffffff);
    check_register(REG_LIB_PTR);
    write_register(REG_LIB_PTR, 32'hfffffe00);
    check_register(REG_LIB_PTR);
    write_register(REG_LIB_PTR, $urandom());
    check_register(REG_LIB_PTR);
    write_register(REG_LOAD, 32'h0000007f);
    check_register(REG_LOAD);
    write_register(REG_LOAD, 32'hfffffc80);
    check_register(REG_LOAD);
    write_register(REG_DELAY, 32'hffffffff);
    check_register(REG_DELAY);
    write_register(REG_DELAY, 32'hfffff0f0);
    check_register(REG_DELAY);
    write_register(REG_DELAY, 32'h00000a05);
    check_register(REG_DELAY);
    write_register(REG_SWAP, 32'hfffffffc);
    write_register(REG_CAPTURE, 32'hfffffffe);
    write_register(REG_READOUT, 32'hfffffffe);
    write_register(REG_ACTIVE, 32'hffffffff);
    check_register(REG_ACTIVE);
    expect_status(8'h00, 8'h7f, "writes without their bits have no effect");

    // a load through the register
    write_set(0, 5, random_set(0));
    write_set(1, 5, random_set(0));
    write_register(REG_LOAD, 32'h00000305);
    wait_load_idle();
    check_register(REG_LOAD);
    expect_status(8'h00, 8'h07, "load done");

    // low address bits are ignored
    write_register(REG_LIB_PTR | 12'h003, 32'h000000a5);
    read_register(REG_LIB_PTR | 12'h001, seen);
    if (seen != 32'h000000a5)
      fail($sformatf("LIB_PTR through a byte address reads %08h", seen));
    check_register(REG_ID | 12'h002);
    check_register(REG_DELAY | 12'h003);

    // unmapped addresses
    for (int index = 9; index < 24; index++)
      unmapped.push_back(12'(4 * index));
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h200);
    unmapped.push_back(12'h3fc);
    unmapped.push_back(12'h408);
    unmapped.push_back(12'h814);
    unmapped.push_back(12'hc0c);
    unmapped.push_back(12'h410);
    unmapped.push_back(12'h818);
    unmapped.push_back(12'hc1c);
    unmapped.push_back(12'h420);
    unmapped.push_back(12'h800);
    unmapped.push_back(12'hffc);
    unmapped.push_back(12'h044);
    for (int index = 0; index < 6; index++)
      unmapped.push_back(12'($urandom_range(9, 1023) * 4));
    foreach (unmapped[index]) begin
      write_register(unmapped[index], $urandom() | 32'h00000303);
      check_register(unmapped[index]);
    end
    note("unmapped addresses read zero");
    for (int index = 0; index < 9; index++)
      if (index != 4 && index != 6 && index != 7)
        check_register(12'(4 * index));
    expect_status(8'h00, 8'h7f, "unmapped writes have no effect");
    wait_cycles(100);
    if (adapt_out_valid)
      fail("a readout started after unmapped writes");

    // back-to-back accesses
    note("back-to-back accesses");
    cfg_hold_random = 0;
    for (int index = 0; index < 24; index++) begin
      address = 12'(4 * $urandom_range(0, 9));
      if (address == REG_SWAP || address == REG_CAPTURE || address == REG_READOUT || address == REG_LOAD)
        address = REG_DELAY;
      if ($urandom_range(0, 1))
        write_register(address, $urandom());
      else
        check_register(address);
    end
    cfg_hold_random = 1;
    for (int index = 0; index < 9; index++)
      if (index != 4 && index != 6 && index != 7)
        check_register(12'(4 * index));

    // active sets through the register
    install_sets(33, random_set(0), 97, random_set(0));
    check_register(REG_ACTIVE);
    send_burst(12, 1);
    wait_drained();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic start_traffic(input int set);
    send_burst(1, 1);
    auto_fill = 1;
    write_register(REG_LIB_PTR, 2 * set);
    for (int index = 0; index < 24; index++)
      beat_queue.push_back({$urandom(), $urandom()});
  endtask

  task automatic stop_traffic();
    auto_fill = 0;
    wait_beats_done();
    wait_drained();
  endtask

  task automatic use_library_set(input int set);
    if (!library_known[0][2 * set] || !library_known[0][2 * set + 1])
      return;
    note($sformatf("library set %0d of branch a from the stream", set));
    write_set(1, set, random_set(0));
    load_set_into(set, 2'b11);
    arm_swap(2'b11);
    wait_armed();
    send_burst(20, 1);
    wait_drained();
  endtask

  task automatic wait_port_ready();
    while ($realtime < ready_time || $realtime < cfg_ready_time || !rst_n || !rst_cfg_n || reset_f || reset_q)
      @(edge_done);
  endtask

  // Reset one or both domains; kind 0 rst_n, 1 rst_cfg_n, 2 both
  task automatic pulse_reset(input int kind, input bit cfg_first);
    real length;
    length = kind == 0 ? RESET_CYCLES * period_ns : CFG_RESET_CYCLES * cfg_period_ns;
    if (kind != 1)
      assert_rst_n();
    if (kind != 0)
      assert_rst_cfg_n();
    #(length);
    if (kind == 2 && cfg_first) begin
      release_rst_cfg_n();
      #(1.7);
      release_rst_n();
    end else if (kind == 2) begin
      release_rst_n();
      #(2.3);
      release_rst_cfg_n();
    end else if (kind == 0) begin
      release_rst_n();
    end else begin
      release_rst_cfg_n();
    end
  endtask

  // Hold a READOUT write past its acknowledge and pulse rst_n, either while
  // cfg_req is still high or after it falls. The write must not run again
  // after the reset, and its own cfg_ack ends the handshake.
  task automatic answered_access_reset(input int round);
    int waited;
    wait (!port_request);
    wait_port_ready();
    @(negedge clk_cfg);
    #(1.0);
    cfg_we = 1'b1;
    cfg_addr = REG_READOUT;
    cfg_wdata = 32'h1;
    cfg_req = 1'b1;
    access_begin(1'b1, REG_READOUT, 32'h1, 0);
    access_count++;
    waited = 0;
    while (!cfg_ack) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > 12)
        fail("cfg_ack did not rise within 12 clk_cfg cycles (write 01c)");
    end
    access_end(1'b1, REG_READOUT, 32'h1, cfg_rdata, 0);
    wait_cycles(8);
    if (round < 3) begin
      repeat (round)
        @(negedge clk_cfg);
      #(1.0 + 2.5 * round);
      note($sformatf("rst_n with cfg_req and cfg_ack high, round %0d", round));
      pulse_reset(0, 0);
      wait_cycles(24 + 16 * round);
      @(negedge clk_cfg);
      if (!cfg_ack)
        fail("cfg_ack of an answered access fell across rst_n while cfg_req was high");
      #(1.0);
      cfg_req = 1'b0;
    end else begin
      #(1.0);
      cfg_req = 1'b0;
      #(0.5 + 3.1 * (round - 3));
      note($sformatf("rst_n after cfg_req falls, %0d clk_cfg cycles in, cfg_ack %b", round - 3, cfg_ack));
      pulse_reset(0, 0);
    end
    waited = 0;
    while (cfg_ack) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > 8)
        fail("cfg_ack did not fall within 8 clk_cfg cycles of cfg_req");
    end
    cfg_last_done = $realtime;
    wait_port_ready();
    expect_status(8'h00, 8'h40, "READOUT answered before rst_n does not run again");
    wait_cycles(120);
    if (adapt_out_valid || readout_state != READOUT_IDLE)
      fail("a readout runs after rst_n, so the answered READOUT write ran twice");
  endtask

  task automatic test_reset();
    logic [31:0] seen;
    string kind_name [3];
    kind_name = '{"rst_n", "rst_cfg_n", "both"};
    install_sets(3, random_set(0), 4, random_set(0));
    write_register(REG_DELAY, {20'b0, 4'($urandom_range(0, 15)), 4'b0, 4'($urandom_range(0, 15))});

    // each reset in mid-traffic at its minimum length, then an access at once
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s in mid-traffic", kind_name[kind]));
      start_traffic(50 + kind);
      fork
        write_register(REG_DELAY, {20'b0, 4'($urandom_range(0, 15)), 4'b0, 4'($urandom_range(0, 15))});
        begin
          wait_cycles($urandom_range(5, 60));
          wait_inside_cycle($urandom_range(0, 3));
          pulse_reset(kind, $urandom_range(0, 1));
        end
      join
      check_register(REG_LIB_PTR);
      check_register(REG_DELAY);
      stop_traffic();
      check_register(REG_ACTIVE);
      check_register(REG_LIB_PTR);
      if (kind != 1) begin
        send_burst(6, 1);
        wait_drained();
        install_sets(3, random_set(0), 4, random_set(0));
      end
      send_burst(6, 1);
      wait_drained();
    end

    // each clk_cfg cycle of a register handshake
    note("resets in each cycle of a register handshake");
    write_register(REG_DELAY, 32'h0);
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 12; step++) begin
        fork
          write_register(REG_DELAY, {20'b0, 4'($urandom_range(0, 15)), 4'b0, 4'($urandom_range(0, 15))});
          begin
            @(posedge cfg_req);
            #(step * cfg_period_ns + 1.0 + $urandom_range(0, 7));
            note($sformatf("%s at clk_cfg cycle %0d of the handshake (req %b, ack %b)", kind_name[kind], step, cfg_req, cfg_ack));
            pulse_reset(kind, step % 2);
          end
        join
        wait_port_ready();
        check_register(REG_DELAY);
        check_register(REG_LIB_PTR);
      end
    end

    // each clk_f cycle of an input beat, early in the cycle and just before its edge
    note("resets in each clk_f cycle of a stream beat");
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 8; step++) begin
        int offset;
        offset = step % 4;
        write_register(REG_LIB_PTR, 2 * 70);
        for (int index = 0; index < 8; index++)
          beat_queue.push_back({$urandom(), $urandom()});
        wait_cycles(4 * $urandom_range(1, 4));
        while (last_q_edge != cycle)
          @(edge_done);
        repeat (offset)
          @(edge_done);
        #(period_ns * (step < 4 ? 0.3 : 0.97));
        pulse_reset(kind, offset % 2);
        wait_beats_done();
        wait_port_ready();
        check_register(REG_LIB_PTR);
      end
    end

    // library words from around the resets reach the outputs
    use_library_set(70);
    use_library_set(71);
    use_library_set(0);

    // rst_n while cfg_ack answers a held request, and in its return phase
    note("rst_n during an answered register access");
    for (int round = 0; round < 6; round++)
      answered_access_reset(round);

    // each clk_f cycle of an output beat
    note("resets during a readout");
    write_register(REG_CAPTURE, 32'h1);
    wait_cycles(20);
    send_burst(256, 1);
    wait_drained();
    for (int round = 0; round < 6; round++) begin
      out_ready_percent = round % 2 ? 50 : 100;
      write_register(REG_READOUT, 32'h1);
      wait_cycles(4 * $urandom_range(20, 60));
      while (last_q_edge != cycle)
        @(edge_done);
      repeat (round % 4)
        @(edge_done);
      #(period_ns * 0.6);
      if (round == 5) begin
        pulse_reset(1, 0);
        wait_readout_done(40000);
      end else begin
        pulse_reset(round == 4 ? 2 : 0, round % 2);
      end
      wait_port_ready();
      wait_cycles(40);
      if (adapt_out_valid)
        fail("readout still offered after rst_n");
    end
    out_ready_percent = 100;

    shift_mode_resets();
  endtask

  // Enter shift mode at a falling edge of clk_f, where the bypass is low, and
  // leave it in a cycle in which both dividers are low, so no extra edge is made
  task automatic enter_shift_mode();
    @(negedge clk_f);
    assert_rst_n();
    shift_active = 1;
    wait_cycles(2);
    @(negedge clk_f);
    scan_mode = 1'b1;
    scan_en = 1'b0;
    wait_cycles(2);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic leave_shift_mode();
    @(negedge clk_f);
    assert_rst_n();
    wait_cycles(2);
    do
      @(negedge clk_f);
    while (!(phase_h && phase_q));
    scan_mode = 1'b0;
    stages_f = '0;
    stages_h = '0;
    stages_q = '0;
    reset_f = 1;
    reset_h = 1;
    reset_q = 1;
    q_was_reset = 1;
    settle_q = '0;
    model_reset_clk_f();
    model_reset_clk_h();
    model_reset_clk_q();
    first_tracked_edge = cycle + 1;
    shift_active = 0;
    wait_cycles(2);
    #(period_ns * 0.4);
    release_rst_n();
    wait_port_ready();
  endtask

  // Every clk_f edge is a clk_h edge in shift mode, so a group reaches the
  // DAC valid outputs exactly SHIFT_LATENCY edges after its capture
  localparam int SHIFT_LATENCY = 11;

  bit [SHIFT_LATENCY:0] shift_groups = '0;
  bit [SHIFT_LATENCY:0] shift_clear = '0;
  int shift_words = 0;
  int shift_valid_words = 0;

  always @(posedge clk_f) begin : shift_capture_check
    bit expected;

    // judge the word launched at the last edge, once its whole path ran out of reset
    if (shift_active && &shift_clear) begin
      expected = shift_groups[SHIFT_LATENCY];
      shift_words++;
      shift_valid_words += expected;
      if (dac_a_valid !== expected || dac_b_valid !== expected)
        fail($sformatf("shift mode: dac_a_valid %b and dac_b_valid %b, but up_valid was %b at the capture %0d edges earlier",
                       dac_a_valid, dac_b_valid, expected, SHIFT_LATENCY));
    end

    // record this edge, newest at bit 0
    shift_groups = {shift_groups[SHIFT_LATENCY-1:0], up_valid};
    shift_clear = {shift_clear[SHIFT_LATENCY-1:0], scan_mode && rst_n};
  end

  // Drive groups on clk_f, where the group driver stands still
  task automatic drive_shift_groups(input int count, input bit slot);
    repeat (count) begin
      @(posedge clk_f);
      #(period_ns * 0.25);
      up_valid = 1'b1;
      up_slot = slot ? 1'b1 : 1'($urandom_range(0, 1));
      up_data = random_group_data();
    end
  endtask

  // Arm a swap, then fire it with two slot starts, one of which falls in a
  // cycle that takes a first sample
  task automatic shift_mode_swap();
    logic [31:0] seen;
    note("swap armed in shift mode");
    write_register(REG_SWAP, 32'h1);
    read_register(REG_STATUS, seen);
    if (!seen[1])
      fail($sformatf("shift mode: STATUS %02h after SWAP, swap_pending_a low", seen[7:0]));
    quiet_until = cycle;
    drive_shift_groups(2, 1);
    @(posedge clk_f);
    #(period_ns * 0.25);
    up_valid = 1'b0;
    up_slot = 1'b0;
    wait_cycles(12);
    read_register(REG_STATUS, seen);
    if (seen[1])
      fail($sformatf("shift mode: STATUS %02h, the armed swap of branch a did not fire at a slot start", seen[7:0]));
    note("swap fired in shift mode");
  endtask

  // Minimum rst_n pulses in shift mode, where the reset acts directly and so
  // for fewer clk_f edges than through the synchronizer
  task automatic shift_mode_resets();
    int words_before;
    int count;
    note("minimum rst_n pulses in shift mode, scan_en low");
    wait_drained();
    words_before = quiet_words;
    enter_shift_mode();
    for (int round = 0; round < 8; round++) begin
      wait_cycles(8);

      // fill the pipeline with valid groups
      count = $urandom_range(16, 40);
      quiet_until = cycle;
      drive_shift_groups(count, 0);

      // reset in mid-traffic, then watch the outputs stay quiet
      @(posedge clk_f);
      #(period_ns * (0.1 + 0.2 * $urandom_range(0, 3)));
      rst_n = 1'b0;
      up_valid = 1'b0;
      up_slot = 1'b0;
      up_data = noise_data();
      start_quiet();
      #(RESET_CYCLES * period_ns);
      rst_n = 1'b1;
      wait_cycles(30);
    end
    shift_mode_swap();
    leave_shift_mode();
    note($sformatf("%0d words checked quiet in shift mode", quiet_words - words_before));
    note($sformatf("%0d words checked against up_valid in shift mode, %0d of them valid", shift_words, shift_valid_words));
    if (quiet_words - words_before < 8 * 30)
      fail("bench: too few words checked in shift mode");
    if (shift_valid_words < 8 * 5 || shift_words < 8 * 40)
      fail("bench: too few words checked against up_valid in shift mode");

    // normal traffic again
    send_burst(6, 1);
    wait_drained();
  endtask
