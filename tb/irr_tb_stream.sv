// Candidate stream, directed profiles and the vector player (included in camaqua_irr_tb)

  int beat_limit = 6000;

  // what the last taken beat found, sampled before its edge
  int accept_resets = 0;
  int start_resets = 0;
  int start_sequence = 0;
  bit start_no_return = 1'b0;
  longint unsigned start_edge = 0;

  task automatic note_taken(input logic [111:0] beat);
    // A beat taken in the first edges of a core reset is lost with the reset.
    accept_resets = rst_n ? core_reset_count : -1;
    if (beat[106] && beat[105:96] == 10'd0) begin
      start_resets = accept_resets;
      start_sequence = profiles_started;
      start_no_return = applied_no_return;
      start_edge = edge_count + 1;
      profiles_started++;
    end
  endtask

  // Offers a beat from the next cycle on and returns just after the edge that takes it.
  task automatic offer_beat(input logic [111:0] beat);
    int cycles = 0;
    forever begin
      next_cycle();
      cand_valid = 1'b1;
      cand_data = beat;
      settle();
      if (cand_ready)
        break;
      cycles++;
      if (cycles > beat_limit)
        fail($sformatf("beat for column %0d not taken in %0d cycles", beat[105:96], beat_limit));
    end
    note_taken(beat);
    after_edge();
    cand_valid = 1'b0;
  endtask

  // Offers a beat in the one cycle before clk edge start_target, which another process sets, and
  // requires the edge to take it.
  longint unsigned start_target = 0;

  task automatic offer_beat_on_edge(input logic [111:0] beat);
    wait (start_target != 0);
    do
      next_cycle();
    while (edge_count + 1 < start_target);
    if (edge_count + 1 != start_target)
      fail($sformatf("the beat for edge %0d was placed too late", start_target));
    cand_valid = 1'b1;
    cand_data = beat;
    settle();
    if (!cand_ready)
      fail($sformatf("cand_ready is low before edge %0d, which was to take the start beat", start_target));
    note_taken(beat);
    after_edge();
    cand_valid = 1'b0;
    start_target = 0;
  endtask

  task automatic idle_stream(input int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  // directed profiles
  // Each column has one valid candidate, in a slot that changes from column to column, on a
  // slowly moving line. The other slots are invalid, by their valid bit or by a 0xFFFF row.
  // With the default weights every node cost stays under 500, well below the default
  // no-return cost, so the chosen path is the valid candidate of every column. With a
  // no-return and gap cost of 0 the path is no return in every column instead, because a
  // candidate's intensity term is at least 1.
  logic [15:0] profile_rows [0:1023];
  logic [1:0] profile_slots [0:1023];
  int stream_id = -1;
  int stream_column = -1;
  bit stream_waiting = 1'b0;

  function automatic logic [31:0] mix(input int first, input int second);
    logic [31:0] value = 32'(first) * 32'h9E3779B1 ^ 32'(second) * 32'h85EBCA77 ^ 32'h165667B1;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic logic [111:0] directed_beat(input int id, input int column);
    logic [111:0] beat = '0;
    logic [31:0] choice = mix(id, column);
    int slot = int'(choice % 3);
    int phase = column % 256;
    logic [15:0] row = 16'h3000 + 16'((id % 4) * 64) + 16'((phase < 128) ? phase : 255 - phase);
    for (int k = 0; k < 3; k++) begin
      logic [31:0] other = mix(id * 3 + k + 7919, column);
      if (k == slot) begin
        beat[32*k +: 16] = row;
        beat[32*k+16 +: 10] = 10'(512 + other % 508);
        beat[32*k+26 +: 6] = 6'(other[19:16]);
        beat[108+k] = 1'b1;
      end
      else begin
        beat[32*k +: 32] = other;
        if (other[31]) begin
          beat[32*k +: 16] = 16'hFFFF;
          beat[108+k] = 1'b1;
        end
      end
    end
    beat[105:96] = 10'(column);
    beat[106] = (column == 0);
    beat[107] = (column == 1023);
    beat[111] = choice[31];
    return beat;
  endfunction

  task automatic expect_profile(input int sequence_number, input bit no_return, input bit either);
    for (int column = 1023; column >= 0; column--) begin
      logic [31:0] point = point_word(sequence_number, column, int'(profile_slots[column]), profile_rows[column]);
      if (no_return && !either)
        point = no_return_word(point);
      expect_queue.push_back({either ? KIND_EITHER : KIND_POINT, point});
    end
  endtask

  // Offers a start beat together with the data of a write whose address is already held, so
  // that both are taken on one edge.
  task automatic offer_beat_with_write(input logic [111:0] beat, input logic [31:0] data);
    bit done;
    int cycles = 0;
    do begin
      next_ctrl_cycle();
      settle();
      cycles++;
      if (cycles > beat_limit)
        fail("cand_ready stays low before a start beat");
    end while (!cand_ready);
    next_ctrl_cycle();
    cand_valid = 1'b1;
    cand_data = beat;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    settle();
    if (!(cand_ready && s_axi_wready))
      fail($sformatf("start beat and write not taken on one edge (cand_ready %b, WREADY %b)", cand_ready,
                     s_axi_wready));
    accept_resets = core_reset_count;
    start_resets = core_reset_count;
    start_sequence = profiles_started;
    start_no_return = applied_no_return;
    start_edge = edge_count + 1;
    profiles_started++;
    after_edge();
    cand_valid = 1'b0;
    s_axi_wvalid = 1'b0;
    b_take(0, done);
  endtask

  // Streams profile id after gap idle cycles and queues its points if no core reset cut it.
  // With stop_at_reset the rest of the profile is not offered once a core reset has cut it.
  task automatic stream_profile(input int id, input int gap, output bit intact, input bit either = 1'b0,
                                input bit write_on_start = 1'b0, input logic [31:0] start_write = '0,
                                input bit stop_at_reset = 1'b0, input bit start_on_edge = 1'b0);
    int resets = core_reset_count;
    bit stopped = 1'b0;
    idle_stream(gap);
    for (int column = 0; column < 1024; column++) begin
      logic [111:0] beat = directed_beat(id, column);
      if (stop_at_reset && core_reset_count != resets) begin
        stopped = 1'b1;
        break;
      end
      for (int k = 0; k < 3; k++)
        if (beat[108+k] && beat[32*k +: 16] != 16'hFFFF) begin
          profile_slots[column] = 2'(k);
          profile_rows[column] = beat[32*k +: 16];
        end
      stream_waiting = 1'b1;
      if (write_on_start && column == 0)
        offer_beat_with_write(beat, start_write);
      else if (start_on_edge && column == 0)
        offer_beat_on_edge(beat);
      else
        offer_beat(beat);
      stream_waiting = 1'b0;
      stream_id = id;
      stream_column = column;
    end
    intact = !stopped && (accept_resets == start_resets) && start_edge > 0;
    if (intact)
      expect_profile(start_sequence, start_no_return, either);
  endtask

  // vector player
  localparam int STIMULUS_WORDS = 1 << 17;
  localparam int EXPECTED_WORDS = 1 << 17;
  logic [159:0] stimulus [0:STIMULUS_WORDS-1];
  logic [39:0] expected_words [0:EXPECTED_WORDS-1];

  task automatic load_vectors(input string name);
    string stimulus_file = {"tests/cases/", name, ".stim"};
    string expected_file = {"tests/cases/", name, ".exp"};
    int handle;
    int count;
    handle = $fopen(stimulus_file, "r");
    if (handle == 0)
      fail({"cannot read ", stimulus_file});
    $fclose(handle);
    handle = $fopen(expected_file, "r");
    if (handle == 0)
      fail({"cannot read ", expected_file});
    $fclose(handle);
    for (int i = 0; i < STIMULUS_WORDS; i++)
      stimulus[i] = {24'h0, KIND_MISSING, 128'h0};
    for (int i = 0; i < EXPECTED_WORDS; i++)
      expected_words[i] = {KIND_MISSING, 32'h0};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected_words);
    count = 0;
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      if (expected_words[i][39:32] == KIND_MISSING)
        fail({expected_file, " ends without its end marker"});
      if (!(expected_words[i][39:32] inside {KIND_POINT, KIND_RESET, KIND_END}))
        fail($sformatf("%s line %0d has unknown kind %02h", expected_file, i + 1, expected_words[i][39:32]));
      expect_queue.push_back(expected_words[i]);
      if (expected_words[i][39:32] == KIND_POINT)
        count++;
      if (expected_words[i][39:32] == KIND_END)
        break;
    end
    $display("vectors %s: %0d points expected", name, count);
  endtask

  // stimulus tracker
  // Follows the input states of the specification along the stimulus, so that DRAIN
  // waits for the points of the profiles completed so far and no further.
  bit tracked_running = 1'b0;
  int tracked_column = 0;
  bit tracked_enable = 1'b0;

  task automatic track_boundary();
    if ((!tracked_running || tracked_column == 0) && !tracked_enable)
      tracked_running = 1'b0;
  endtask

  task automatic track_column();
    tracked_column++;
    if (tracked_column == 1024) begin
      points_due += 1024;
      tracked_column = 0;
      track_boundary();
    end
  endtask

  task automatic track_beat(input logic [111:0] beat);
    bit start = beat[106] && beat[105:96] == 10'd0;
    track_boundary();
    if (!tracked_running) begin
      if (start) begin
        tracked_running = 1'b1;
        tracked_column = 0;
        track_column();
      end
    end
    else if (beat[105:96] == 10'(tracked_column) && beat[106] == (tracked_column == 0) &&
             beat[107] == (tracked_column == 1023)) begin
      track_column();
    end
    else if (tracked_column == 0) begin
      tracked_running = 1'b0;
    end
    else begin
      points_due += 1024;
      tracked_running = 1'b0;
      if (start) begin
        tracked_running = 1'b1;
        tracked_column = 0;
        track_column();
      end
    end
  endtask

  task automatic play_item(input logic [159:0] item, input bit workload);
    logic [111:0] payload = item[111:0];
    int gap = int'(item[127:112]);
    logic [7:0] op = item[135:128];
    logic [23:0] argument = item[159:136];
    logic [31:0] value;
    idle_stream(gap);
    case (op)
      OP_BEAT: begin
        offer_beat(payload);
        track_beat(payload);
      end
      OP_WRITE: begin
        axi_write(argument[11:0], payload[31:0]);
        if ({argument[11:2], 2'b00} == REG_CTRL) begin
          tracked_enable = payload[0];
          track_boundary();
        end
      end
      OP_DRAIN:
        wait_due(40000);
      OP_CORE_RESET: begin
        if (argument < 8)
          fail($sformatf("item %0d: core reset of %0d cycles is below the minimum", item_index, argument));
        pulse_reset(1'b1, 1'b0, int'(argument), item_index);
        tracked_running = 1'b0;
        tracked_column = 0;
        track_boundary();
      end
      OP_CTRL_RESET: begin
        if (argument < 8)
          fail($sformatf("item %0d: control reset of %0d cycles is below the minimum", item_index, argument));
        pulse_reset(1'b0, 1'b1, int'(argument), item_index);
        tracked_enable = 1'b0;
        track_boundary();
      end
      OP_CHECK: begin
        axi_read(argument[11:0], value);
        if (value !== payload[31:0])
          fail($sformatf("item %0d: register %03h reads %08h, expected %08h", item_index, argument[11:0], value,
                         payload[31:0]));
      end
      OP_POINT_READY: begin
        if (workload && argument[7:0] != 8'd0)
          fail("the workload must keep point_ready high");
        case (argument[7:0])
          8'd0:
            ready_mode = READY_ALWAYS;
          8'd1: begin
            ready_state = (payload[31:0] == 32'h0) ? 32'h1 : payload[31:0];
            ready_percent = int'(payload[39:32]);
            ready_mode = READY_RANDOM;
          end
          8'd2: begin
            burst_length = int'(payload[15:0]);
            burst_delay = int'(payload[31:16]);
            burst_phase = 1;
            ready_mode = READY_BURST;
          end
          default:
            fail($sformatf("item %0d: unknown point_ready pattern %0d", item_index, argument[7:0]));
        endcase
      end
      default:
        fail($sformatf("item %0d: unknown op %02h", item_index, op));
    endcase
  endtask

  task automatic run_vectors(input string name, input bit workload);
    bit no_stall = workload || $test$plusargs("no_stall");
    pulse_reset(1'b1, 1'b1, 8, 0);
    load_vectors(name);
    vector_mode = 1'b1;
    wait_cycles(4);
    for (item_index = 0; item_index < STIMULUS_WORDS; item_index++) begin
      if (stimulus[item_index][135:128] == OP_END)
        break;
      if (stimulus[item_index][135:128] == KIND_MISSING)
        fail($sformatf("tests/cases/%s.stim ends without END", name));
      play_item(stimulus[item_index], workload);
    end
    wait_drained(40000);
    wait_cycles(64);
    if (expect_queue.size() != 1 || expect_queue[0][39:32] != KIND_END)
      fail($sformatf("%0d expectations left at the end, next kind %02h", expect_queue.size(),
                     (expect_queue.size() != 0) ? expect_queue[0][39:32] : 8'h0));
    if (no_stall && stall_cycles != 0)
      fail($sformatf("the input stalled on %0d cycles, first at cycle %0d", stall_cycles, first_stall_edge));
    if (workload)
      report_workload();
  endtask

  // workload figures
  task automatic report_workload();
    longint unsigned worst = 0;
    longint unsigned span;
    longint unsigned profiles = profile_start_edges.size();
    logic [31:0] value;
    if (profiles < 8)
      fail($sformatf("the workload started %0d profiles, at least 8 are needed", profiles));
    if (last_column_edges.size() != first_point_edges.size())
      fail($sformatf("%0d profiles ended but %0d first points were taken", last_column_edges.size(),
                     first_point_edges.size()));
    for (int i = 0; i < first_point_edges.size(); i++) begin
      if (first_point_edges[i] <= last_column_edges[i])
        fail("a first point left before its profile's last column");
      if (first_point_edges[i] - last_column_edges[i] > worst)
        worst = first_point_edges[i] - last_column_edges[i];
    end
    axi_read(REG_CNT_STALL, value);
    if (value != 32'h0)
      fail($sformatf("CNT_STALL reads %0d after a workload without stalls", value));
    span = profile_start_edges[profiles - 1] - profile_start_edges[0];
    $display("FIGURE profile_cycles %0d", (span + (profiles - 1) / 2) / (profiles - 1));
    $display("FIGURE first_point_cycles %0d", worst);
  endtask

  task automatic finish_run();
    wait_cycles(32);
    if (failed)
      return;
    if (points_pending())
      fail($sformatf("%0d points never arrived", expect_queue.size()));
    if (profile_start_edges.size() != 0 && schedule_checked == 0)
      fail("profiles ran, but no SRAM access was checked against the schedule");
    $display("%0d points checked, %0d profiles started, %0d stalled cycles, %0d SRAM accesses on schedule",
             points_received, profile_start_edges.size(), stall_cycles, schedule_checked);
    $display("BENCH PASS");
    $finish;
  endtask
