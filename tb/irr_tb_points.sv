// Expected points, point_ready patterns and the point monitor (included in camaqua_irr_tb)

  logic [39:0] expect_queue[$];

  // points of the profiles that the stimulus has completed so far
  int points_due = 0;
  longint unsigned points_received = 0;
  longint unsigned first_point_edges[$];
  bit either_no_return = 1'b0;
  int either_old = 0;
  int either_new = 0;

  // point_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURST = 2;
  localparam int READY_HOLD_LAST = 3;
  localparam int READY_PAUSE = 4;
  int ready_mode = READY_ALWAYS;
  logic [31:0] ready_state = 32'h1;
  int ready_percent = 0;
  int burst_length = 0;
  int burst_delay = 0;
  int burst_count = 0;
  int burst_phase = 0;
  bit release_last_point = 1'b0;
  longint unsigned pause_end_edge = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return (next == 32'h0) ? 32'h1 : next;
  endfunction

  function automatic logic [31:0] point_word(input int sequence_number, input int column, input int state,
                                            input logic [15:0] row);
    return {2'(sequence_number), column == 0, column == 1023, 2'(state), 10'(column), row};
  endfunction

  function automatic logic [31:0] no_return_word(input logic [31:0] point);
    return {point[31:28], 2'd3, point[25:16], 16'hFFFF};
  endfunction

  function automatic string describe(input logic [31:0] point);
    return $sformatf("%08h (seq %0d column %0d state %0d row %04h%s%s)", point, point[31:30], point[25:16],
                     point[27:26], point[15:0], point[28] ? " first" : "", point[29] ? " last" : "");
  endfunction

  // A core reset drops the points still expected before its boundary marker.
  task automatic drop_to_boundary();
    points_due = 0;
    while (expect_queue.size() != 0 && (expect_queue[0][39:32] == KIND_POINT ||
                                        expect_queue[0][39:32] == KIND_EITHER))
      void'(expect_queue.pop_front());
    if (expect_queue.size() == 0 || expect_queue[0][39:32] != KIND_RESET)
      fail("a core reset has no boundary marker in the expected points");
    void'(expect_queue.pop_front());
  endtask

  function automatic bit points_pending();
    return expect_queue.size() != 0 && (expect_queue[0][39:32] == KIND_POINT ||
                                        expect_queue[0][39:32] == KIND_EITHER);
  endfunction

  task automatic wait_drained(input int limit);
    int cycles = 0;
    while (points_pending()) begin
      next_cycle();
      cycles++;
      if (cycles > limit)
        fail($sformatf("%0d points still expected after %0d cycles, next %s", expect_queue.size(), limit,
                       describe(expect_queue[0][31:0])));
    end
  endtask

  task automatic wait_due(input int limit);
    int cycles = 0;
    while (points_due > 0) begin
      next_cycle();
      cycles++;
      if (cycles > limit)
        fail($sformatf("item %0d: %0d points still due after %0d cycles, next %s", item_index, points_due, limit,
                       describe(expect_queue[0][31:0])));
    end
  endtask

  task automatic check_point(input logic [31:0] point);
    logic [39:0] expected;
    logic [31:0] wanted;
    if (expect_queue.size() == 0)
      fail({"point ", describe(point), " arrived with none expected"});
    expected = expect_queue[0];
    wanted = expected[31:0];
    if (expected[39:32] == KIND_EITHER) begin
      if (point[28]) begin
        either_no_return = (point === no_return_word(wanted));
        if (either_no_return)
          either_old++;
        else
          either_new++;
      end
      if (either_no_return)
        wanted = no_return_word(wanted);
    end
    else if (expected[39:32] != KIND_POINT) begin
      fail($sformatf("point %s arrived after the last expected one (next expectation kind %02h)",
                     describe(point), expected[39:32]));
    end
    if (point !== wanted)
      fail($sformatf("point %0d mismatch: expected %s, got %s", points_received, describe(wanted),
                     describe(point)));
    void'(expect_queue.pop_front());
    points_received++;
    if (points_due > 0)
      points_due--;
  endtask

  task automatic drive_point_ready();
    case (ready_mode)
      READY_RANDOM: begin
        ready_state = xorshift(ready_state);
        point_ready = (ready_state % 100) >= ready_percent;
      end
      READY_BURST: begin
        if (burst_phase == 2 && burst_count >= burst_delay) begin
          burst_phase = 3;
          burst_count = 0;
        end
        if (burst_phase == 3 && burst_count >= burst_length) begin
          burst_phase = 0;
          ready_mode = READY_ALWAYS;
        end
        point_ready = (burst_phase != 3);
        if (burst_phase >= 2)
          burst_count++;
      end
      READY_HOLD_LAST:
        point_ready = !(point_valid && point_data[29]) || release_last_point;
      READY_PAUSE: begin
        point_ready = (burst_count >= burst_length);
        burst_count++;
        if (point_ready) begin
          pause_end_edge = edge_count + 1;
          ready_mode = READY_ALWAYS;
        end
      end
      default:
        point_ready = 1'b1;
    endcase
  endtask

  // point monitor
  // Besides the comparison it checks that an offered point stays offered and unchanged
  // until it is taken, unless a core reset comes in between.
  initial begin : point_monitor
    bit offered;
    logic [31:0] offered_point;
    int offered_resets;
    offered = 1'b0;
    offered_point = '0;
    offered_resets = 0;
    forever begin
      next_cycle();
      drive_point_ready();
      settle();
      if (offered && offered_resets == core_reset_count && rst_n) begin
        if (point_valid !== 1'b1 || point_data !== offered_point)
          fail($sformatf("offered point %s withdrawn or changed to valid %b data %08h before it was taken",
                         describe(offered_point), point_valid, point_data));
      end
      if (!core_quiet() && point_valid === 1'b1 && point_ready) begin
        check_point(point_data);
        if (point_data[28]) begin
          first_point_edges.push_back(edge_count + 1);
          if (ready_mode == READY_BURST && burst_phase == 1) begin
            burst_phase = 2;
            burst_count = 0;
          end
        end
        if (point_data[29])
          release_last_point = 1'b0;
      end
      offered = !core_quiet() && point_valid === 1'b1 && !point_ready;
      offered_point = point_data;
      offered_resets = core_reset_count;
    end
  end
