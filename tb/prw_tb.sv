module prw_tb;

  // RUN SETTINGS
  string test_name = "workload";
  int run_seed = 1;
  real period_ns = 1.0;
  real ring_period_ns = 4.0;
  real ring_phase_ns = 0.3;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  longint cycle_limit = 100000;
  int error_count = 0;
  bit finished = 1'b0;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [31:0] cmd_header = '0;
  logic [255:0] cmd_data = '0;
  logic commit_valid = 1'b0;
  logic commit_ready;
  logic [5:0] commit_context = '0;
  logic [19:0] commit_handle = '0;
  logic [8:0] commit_length = '0;
  logic pb_req_valid;
  logic [19:0] pb_req_handle;
  logic [4:0] pb_req_tag;
  logic pb_req_credit = 1'b0;
  logic pb_rsp_valid = 1'b0;
  logic [4:0] pb_rsp_tag = '0;
  logic [1:0] pb_rsp_beat = '0;
  logic [511:0] pb_rsp_data = '0;
  logic pb_rsp_credit;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [511:0] out_data;
  logic [6:0] out_bytes;
  logic out_end;
  logic [19:0] out_handle;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [3:0] ring_id = 4'd5;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  prw dut (.*);

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // FAILURE REPORTING
  longint cycle = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first is printed above", error_count);
    $finish;
  endtask

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  // CLOCKS
  initial begin
    #1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.0 + ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // PATTERNS
  function automatic logic [7:0] head_byte(int seed, int index);
    return 8'((seed * 31 + index * 7 + (index >> 5)) & 255);
  endfunction

  function automatic logic [255:0] payload_data(int seed);
    logic [255:0] data;
    for (int j = 0; j < 32; j++)
      data[8*j +: 8] = 8'((seed * 17 + j * 13 + 1) & 255);
    return data;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = random_word();
    return data;
  endfunction

  function automatic logic [31:0] command_word(int opcode, int context_number, int offset, int length);
    logic [31:0] header;
    header = '0;
    header[5:0] = 6'(context_number);
    header[7:6] = 2'(opcode);
    header[16:8] = 9'(offset);
    header[25:17] = 9'(length);
    header[31:26] = 6'(random_word());
    return header;
  endfunction

  // CASE FILES
  localparam int CASE_WORDS = 1 << 18;
  localparam int CASE_LIMIT = 4096;

  logic [31:0] case_words [0:CASE_WORDS-1];
  int case_total = 0;
  int case_position [0:CASE_LIMIT-1];

  task automatic load_cases(string file);
    int position;
    int count;
    int length;
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = 32'hFFFF_FFFF;
    $readmemh(file, case_words);
    position = 0;
    case_total = 0;
    while (position < CASE_WORDS - 16 && case_words[position][31:16] == 16'hCA5E && case_total < CASE_LIMIT) begin
      case_position[case_total] = position;
      count = int'(case_words[position + 3]);
      length = int'(case_words[position + 4 + 2 * count]);
      position = position + 9 + 2 * count + (length + 3) / 4;
      case_total++;
      if (case_words[position] == 32'hFFFF_FFFF && case_words[position + 1][31:16] == 16'hCA5E)
        position++;
    end
    if (case_total == 0 || case_words[position] != 32'hFFFF_FFFF)
      fail($sformatf("%s: case list not understood at word %0d", file, position));
    $display("loaded %0d cases from %s", case_total, file);
  endtask

  function automatic int case_number(int index);
    return int'(case_words[case_position[index]][15:0]);
  endfunction

  function automatic int case_field(int index, int field);
    int position;
    int count;
    position = case_position[index];
    count = int'(case_words[position + 3]);
    return int'(case_words[position + 4 + 2 * count + field]);
  endfunction

  function automatic logic [7:0] case_byte(int index, int byte_index);
    int position;
    int count;
    position = case_position[index];
    count = int'(case_words[position + 3]);
    return case_words[position + 9 + 2 * count + byte_index / 4][8 * (byte_index % 4) +: 8];
  endfunction

  // STIMULUS QUEUES
  typedef struct packed {
    logic [31:0] header;
    logic [255:0] data;
    int need_commits;
  } command_item_t;

  typedef struct packed {
    logic [5:0] context_number;
    logic [19:0] handle;
    logic [8:0] length;
    int need_commands;
  } commit_item_t;

  command_item_t command_queue [$];
  commit_item_t commit_queue [$];
  int commands_queued = 0;
  int commits_queued = 0;
  int last_command_sequence [0:63];
  int last_commit_sequence [0:63];
  int handle_length [0:4095];
  int handle_case [0:4095];
  int handle_first_command [0:4095];
  int handle_command_count [0:4095];
  int command_gap_percent = 0;
  int commit_gap_percent = 0;
  bit commit_hold = 1'b0;

  // taken counts, copied with a one-edge lag for the monitor
  int commands_taken = 0;
  int commits_taken = 0;
  int commands_taken_seen = 0;
  int commits_taken_seen = 0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      last_command_sequence[i] = -1;
      last_commit_sequence[i] = -1;
    end
    for (int i = 0; i < 4096; i++) begin
      handle_length[i] = 511;
      handle_case[i] = -1;
      handle_first_command[i] = -1;
      handle_command_count[i] = 0;
    end
  end

  function automatic int queue_command(logic [31:0] header, logic [255:0] data);
    command_item_t item;
    int context_number;
    context_number = int'(header[5:0]);
    item.header = header;
    item.data = data;
    item.need_commits = last_commit_sequence[context_number] + 1;
    command_queue.push_back(item);
    last_command_sequence[context_number] = commands_queued;
    commands_queued++;
    return commands_queued - 1;
  endfunction

  // together: present the commit in the cycle of the context's last command
  function automatic logic [19:0] queue_commit(int context_number, int length, int seed, int case_index, int first_command, int command_count, bit together);
    commit_item_t item;
    logic [19:0] handle;
    int slot;
    slot = commits_queued % 4096;
    handle = {12'(slot), 8'(seed)};
    handle_length[slot] = length;
    handle_case[slot] = case_index;
    handle_first_command[slot] = first_command;
    handle_command_count[slot] = command_count;
    item.context_number = 6'(context_number);
    item.handle = handle;
    item.length = 9'(length);
    item.need_commands = last_command_sequence[context_number] + (together ? 0 : 1);
    commit_queue.push_back(item);
    last_commit_sequence[context_number] = commits_queued;
    commits_queued++;
    return handle;
  endfunction

  function automatic void queue_case(int index, bit together);
    int context_number;
    int count;
    int position;
    int first;
    int command_index;
    logic [31:0] header;
    position = case_position[index];
    context_number = case_number(index) % 64;
    count = int'(case_words[position + 3]);
    first = -1;
    for (int j = 0; j < count; j++) begin
      header = case_words[position + 4 + 2 * j];
      header[5:0] = 6'(context_number);
      command_index = queue_command(header, payload_data(int'(case_words[position + 5 + 2 * j])));
      if (j == 0)
        first = command_index;
    end
    void'(queue_commit(context_number, int'(case_words[position + 1]), int'(case_words[position + 2]), index, first, count, together));
  endfunction

  // COMMAND AND COMMIT DRIVERS
  always @(posedge core_clk) begin
    bit command_held;
    bit commit_held;
    command_held = 1'b0;
    commit_held = 1'b0;
    if (cmd_valid && cmd_ready) begin
      commands_taken++;
      void'(command_queue.pop_front());
    end
    else if (cmd_valid)
      command_held = 1'b1;
    if (commit_valid && commit_ready) begin
      commits_taken++;
      void'(commit_queue.pop_front());
    end
    else if (commit_valid)
      commit_held = 1'b1;
    commands_taken_seen <= commands_taken;
    commits_taken_seen <= commits_taken;

    if (!command_held) begin
      if (command_queue.size() > 0 && commits_taken >= command_queue[0].need_commits && !random_percent(command_gap_percent)) begin
        cmd_valid <= 1'b1;
        cmd_header <= command_queue[0].header;
        cmd_data <= command_queue[0].data;
      end
      else begin
        cmd_valid <= 1'b0;
        cmd_header <= 32'(random_word());
        cmd_data <= random_data();
      end
    end

    if (!commit_held) begin
      if (!commit_hold && commit_queue.size() > 0 && commands_taken >= commit_queue[0].need_commands && !random_percent(commit_gap_percent)) begin
        commit_valid <= 1'b1;
        commit_context <= commit_queue[0].context_number;
        commit_handle <= commit_queue[0].handle;
        commit_length <= commit_queue[0].length;
      end
      else begin
        commit_valid <= 1'b0;
        commit_context <= 6'(random_word());
        commit_handle <= 20'(random_word());
        commit_length <= 9'(random_word());
      end
    end
  end

  // OUTPUT READY
  int out_ready_percent = 100;
  int out_hold_cycles = 0;

  always @(posedge core_clk) begin
    if (out_hold_cycles > 0) begin
      out_hold_cycles--;
      out_ready <= 1'b0;
    end
    else
      out_ready <= random_percent(out_ready_percent);
  end

  // RESET TRACKING
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_reset_seen = 1'b0;
  realtime core_edge_time = 0;
  realtime ring_edge_time = 0;

  // counts settle after the edge, so every block sees the same values at an edge
  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
      if (core_low_edges >= 2)
        core_reset_seen <= 1'b1;
    end
    else begin
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    if (!ring_rst_n) begin
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
      if (ring_low_edges >= 2)
        ring_reset_seen <= 1'b1;
    end
    else begin
      ring_low_edges <= 0;
      ring_high_edges <= ring_high_edges + 1;
    end
  end

  // edges since the reset input fell or rose, this edge included
  function automatic int core_low_now();
    return core_rst_n ? 0 : core_low_edges + 1;
  endfunction

  function automatic int core_high_now();
    return core_rst_n ? core_high_edges + 1 : 0;
  endfunction

  function automatic bit core_checking();
    return core_reset_seen || core_low_now() >= 3;
  endfunction

  function automatic int ring_low_now();
    return ring_rst_n ? 0 : ring_low_edges + 1;
  endfunction

  function automatic int ring_high_now();
    return ring_rst_n ? ring_high_edges + 1 : 0;
  endfunction

  function automatic bit ring_checking();
    return ring_reset_seen || ring_low_now() >= 3;
  endfunction

  // handshake outputs move only at an edge of their own clock
  always @(cmd_ready or commit_ready or out_valid or pb_req_valid or pb_rsp_credit) begin
    if (core_reset_seen && core_edge_time > 0 && $realtime != core_edge_time)
      fail($sformatf("core handshake output changed at %0t, away from a core_clk edge", $realtime));
  end

  always @(ring_out_valid) begin
    if (ring_reset_seen && ring_edge_time > 0 && $realtime != ring_edge_time)
      fail($sformatf("ring_out_valid changed at %0t, away from a ring_clk edge", $realtime));
  end

  // SCOREBOARD MODEL
  localparam int EXPECT_SLOTS = 256;

  logic [31:0] list_header [0:63][0:7];
  logic [255:0] list_data [0:63][0:7];
  int list_count [0:63];
  int context_first_command [0:63];
  int context_command_count [0:63];
  int context_dropped [0:63];
  logic [4:0] context_status [0:63];
  longint context_command_cycle [0:63];

  logic [7:0] expect_bytes [0:EXPECT_SLOTS-1][0:511];
  int expect_length [0:EXPECT_SLOTS-1];
  logic [19:0] expect_handle [0:EXPECT_SLOTS-1];
  int expect_case [0:EXPECT_SLOTS-1];
  longint expect_commit_cycle [0:EXPECT_SLOTS-1];
  int expect_words_done [0:EXPECT_SLOTS-1];
  bit expect_seen [0:EXPECT_SLOTS-1];
  int expect_segments [0:EXPECT_SLOTS-1];
  int expect_first_segments [0:EXPECT_SLOTS-1];
  bit expect_timed [0:EXPECT_SLOTS-1];
  int expect_slack [0:EXPECT_SLOTS-1];
  int expect_first_cycle [0:EXPECT_SLOTS-1];
  bit expect_first_early [0:EXPECT_SLOTS-1];
  int expect_end_low [0:EXPECT_SLOTS-1];
  int expect_end_high [0:EXPECT_SLOTS-1];
  int expect_latency [0:EXPECT_SLOTS-1];
  int expect_head = 0;
  int expect_tail = 0;

  // model registers, cleared as the bench clears the real ones
  logic [4:0] model_status = '0;
  int model_commits = 0;
  int model_commands = 0;
  int model_dropped = 0;
  int model_past_head = 0;
  int model_words_out = 0;
  int model_heads_out = 0;
  int clear_requests = 0;
  int clears_done = 0;
  logic [15:0] clear_mask = '0;
  logic [4:0] clear_status_bits = '0;

  // results read by the tests
  int completed = 0;
  longint completion_cycle [0:8191];
  int last_latency = -1;
  int last_segments = 0;
  int last_first_segments = 0;
  int last_end_latency = -1;
  int last_first_cycle = -1;
  bit last_first_early = 1'b0;
  int last_end_low = -1;
  int last_end_high = -1;
  int last_slack = 0;
  bit timing_checks = 1'b0;
  int timed_commits = 0;
  int exact_commits = 0;
  longint last_commit_cycle = 0;
  longint last_request_cycle = 0;
  int cases_checked = 0;
  int cases_skipped = 0;
  int same_cycle_commits = 0;
  int commands_since_rise = 0;
  int commits_since_rise = 0;
  int progress_limit = 3000;
  int idle_output_cycles = 0;
  int commit_refused_cycles = 0;
  int commit_waiting_cycles = 0;
  int command_refused_cycles = 0;
  int ready_low_cycles = 0;

  // model work area
  logic [7:0] model_bytes [0:511];
  int model_length = 0;
  int model_left_out = 0;
  int model_segments = 0;
  int model_first_segments = 0;
  int segment_source [0:63];                   // head byte of a copy, -1 for payload
  int segment_size [0:63];
  int segment_destination [0:63];

  function automatic void add_segment(int source, int size, int destination);
    if (model_segments < 64) begin
      segment_source[model_segments] = source;
      segment_size[model_segments] = size;
      segment_destination[model_segments] = destination;
    end
    if (destination < 64)
      model_first_segments++;
    model_segments++;
  endfunction

  function automatic void model_commit(int context_number, int length_value, int seed);
    int head_length;
    int count;
    int opcode [0:7];
    int offset [0:7];
    int length [0:7];
    bit kept [0:7];
    int decider [0:255];
    int position;
    int run_kind;
    int run_length;
    bit has_insert;
    int decision;

    head_length = length_value > 256 ? 256 : length_value;
    count = list_count[context_number];
    model_left_out = 0;
    for (int s = 0; s < 8; s++) begin
      opcode[s] = 0;
      offset[s] = 0;
      length[s] = 0;
      kept[s] = 1'b0;
    end
    for (int s = 0; s < count; s++) begin
      opcode[s] = int'(list_header[context_number][s][7:6]);
      offset[s] = int'(list_header[context_number][s][16:8]);
      length[s] = int'(list_header[context_number][s][25:17]);
      if (opcode[s] == 0)
        kept[s] = offset[s] <= head_length;
      else
        kept[s] = offset[s] + length[s] <= head_length;
      if (!kept[s])
        model_left_out++;
    end

    for (int b = 0; b < 256; b++) begin
      decider[b] = -1;
      for (int s = 0; s < count; s++)
        if (kept[s] && opcode[s] != 0 && b >= offset[s] && b < offset[s] + length[s])
          decider[b] = s;
    end

    // bytes
    position = 0;
    for (int p = 0; p <= head_length; p++) begin
      for (int s = 0; s < count; s++)
        if (kept[s] && opcode[s] == 0 && offset[s] == p)
          for (int j = 0; j < length[s]; j++) begin
            model_bytes[position] = list_data[context_number][s][8*j +: 8];
            position++;
          end
      if (p < head_length) begin
        if (decider[p] < 0) begin
          model_bytes[position] = head_byte(seed, p);
          position++;
        end
        else if (opcode[decider[p]] == 2) begin
          model_bytes[position] = list_data[context_number][decider[p]][8*(p - offset[decider[p]]) +: 8];
          position++;
        end
      end
    end
    model_length = position;

    // canonical plan segments
    model_segments = 0;
    model_first_segments = 0;
    position = 0;
    run_kind = -3;
    run_length = 0;
    for (int p = 0; p <= head_length; p++) begin
      has_insert = 1'b0;
      for (int s = 0; s < count; s++)
        if (kept[s] && opcode[s] == 0 && offset[s] == p)
          has_insert = 1'b1;
      decision = p < head_length ? (decider[p] < 0 ? -1 : (opcode[decider[p]] == 1 ? -2 : decider[p])) : -3;
      if (has_insert || decision != run_kind || p == head_length) begin
        // close the run
        if (run_kind == -1)
          for (int piece = 0; piece < run_length; piece += 64)
            add_segment(p - run_length + piece, run_length - piece > 64 ? 64 : run_length - piece, position + piece);
        if (run_kind >= 0)
          add_segment(-1, run_length, position);
        if (run_kind == -1 || run_kind >= 0)
          position += run_length;
        for (int s = 0; s < count; s++)
          if (kept[s] && opcode[s] == 0 && offset[s] == p) begin
            add_segment(-1, length[s], position);
            position += length[s];
          end
        run_kind = decision;
        run_length = 0;
      end
      if (p < head_length)
        run_length++;
    end
  endfunction

  // SEGMENT COUNT OF A DRAWN COMMIT
  // The canonical plan of PRW plan (Segments), counted from the elementary intervals as the
  // reference model plans them, for commands that all fit the head. The scoreboard's own plan
  // (model_commit) checks the count on every commit while segments_expected is set.
  int draw_opcode [0:7];
  int draw_offset [0:7];
  int draw_length [0:7];
  int segments_expected = 0;                   // when above 0, every commit's plan must have this many
  int segments_unexpected = 0;

  function automatic int plan_segment_count(int count, int head_length);
    int cuts [0:17];
    int cut_count;
    int swap;
    int segments;
    int group_kind;                            // -1 copy, -2 delete, else the overwrite's slot
    int group_start;
    int kind;
    bit insert_here;
    cut_count = 0;
    cuts[cut_count++] = 0;
    cuts[cut_count++] = head_length;
    for (int s = 0; s < count; s++) begin
      cuts[cut_count++] = draw_offset[s];
      if (draw_opcode[s] != 0)
        cuts[cut_count++] = draw_offset[s] + draw_length[s];
    end
    for (int i = 1; i < cut_count; i++)
      for (int j = i; j > 0 && cuts[j - 1] > cuts[j]; j--) begin
        swap = cuts[j];
        cuts[j] = cuts[j - 1];
        cuts[j - 1] = swap;
      end
    segments = 0;
    group_kind = -3;
    group_start = 0;
    for (int i = 0; i < cut_count; i++) begin
      if (i > 0 && cuts[i] == cuts[i - 1])
        continue;
      insert_here = 1'b0;
      for (int s = 0; s < count; s++)
        if (draw_opcode[s] == 0 && draw_offset[s] == cuts[i])
          insert_here = 1'b1;
      kind = -3;
      if (cuts[i] < head_length) begin
        kind = -1;
        for (int s = 0; s < count; s++)
          if (draw_opcode[s] != 0 && draw_offset[s] <= cuts[i] && cuts[i] < draw_offset[s] + draw_length[s])
            kind = draw_opcode[s] == 1 ? -2 : s;
      end
      // an elementary interval joins the group before it on the same decision, with no insert between
      if (kind != group_kind || kind == -2 || insert_here) begin
        if (group_kind == -1)
          segments += (cuts[i] - group_start + 63) / 64;
        if (group_kind >= 0)
          segments++;
        group_kind = kind;
        group_start = cuts[i];
      end
      for (int s = 0; s < count; s++)
        if (draw_opcode[s] == 0 && draw_offset[s] == cuts[i])
          segments++;
    end
    return segments;
  endfunction

  // PLAN TIMING
  int plan_first_cycle = -1;                   // -1 where the plan does not fix the first word's cycle
  bit plan_first_early = 1'b0;                 // the first word holds no original byte past byte 127
  int plan_end_low = -1;
  int plan_end_high = -1;

  function automatic logic [3:0] segment_words(int index);
    logic [3:0] words;
    words = '0;
    if (segment_source[index] >= 0)
      for (int w = segment_source[index] / 64; w <= (segment_source[index] + segment_size[index] - 1) / 64; w++)
        words[w] = 1'b1;
    return words;
  endfunction

  function automatic int top_word(logic [3:0] words);
    for (int w = 3; w >= 0; w--)
      if (words[w])
        return w;
    return 0;
  endfunction

  // With the packet buffer at its fastest, head word w serves segments issued from cycle 5 + w, and
  // segments 2j and 2j + 1 issue together in cycle 5 + j when both words they need are held. An odd
  // last segment of the first word issues alone if its partner is not ready, so only the first
  // word's own segments decide its cycle. A first segment that needs head word w delays every pair
  // by w cycles. The pairs stay as they are only when no later pair needs a word beyond that.
  function automatic void plan_timing();
    bit clean;
    logic [3:0] words;
    int issue;
    int last_byte;
    int wait_words;
    clean = model_first_segments > 0 && model_segments <= 64;
    plan_first_early = 1'b1;
    wait_words = model_segments > 0 ? top_word(segment_words(0)) : 0;
    for (int i = 0; i < model_first_segments && i < 64; i++) begin
      words = segment_words(i);
      if (words != 0 && top_word(words) > i / 2 + wait_words)
        clean = 1'b0;
      if (i % 2 == 1) begin
        words = words | segment_words(i - 1);
        if ((words[0] && words[2]) || (words[1] && words[3]))
          clean = 1'b0;
      end
      last_byte = segment_source[i] + (segment_size[i] < 64 - segment_destination[i] ? segment_size[i] : 64 - segment_destination[i]) - 1;
      if (segment_source[i] >= 0 && last_byte > 127)
        plan_first_early = 1'b0;
    end
    plan_first_cycle = clean ? 7 + (model_first_segments + 1) / 2 + wait_words : -1;

    // The last word leaves no earlier than two segments a cycle allow, and no later than one a cycle.
    plan_end_low = -1;
    plan_end_high = -1;
    if (model_segments > 0 && model_segments <= 64) begin
      issue = 4;
      for (int i = 0; i < model_segments; i++)
        issue = issue + 1 > 5 + top_word(segment_words(i)) ? issue + 1 : 5 + top_word(segment_words(i));
      plan_end_low = 7 + (model_segments + 1) / 2;
      plan_end_high = issue + 3;
    end
  endfunction

  function automatic void intake_check(logic [31:0] header, output logic [4:0] errors);
    int opcode;
    int offset;
    int length;
    int context_number;
    opcode = int'(header[7:6]);
    offset = int'(header[16:8]);
    length = int'(header[25:17]);
    context_number = int'(header[5:0]);
    errors = '0;
    if (opcode == 3)
      errors[0] = 1'b1;
    if (length == 0 && opcode != 3)
      errors[1] = 1'b1;
    if (length > 32 && (opcode == 0 || opcode == 2))
      errors[1] = 1'b1;
    if (length > 256 && opcode == 1)
      errors[1] = 1'b1;
    if (opcode == 0 && offset > 256)
      errors[2] = 1'b1;
    if ((opcode == 1 || opcode == 2) && offset + length > 256)
      errors[2] = 1'b1;
    if (list_count[context_number] >= 8)
      errors[3] = 1'b1;
  endfunction

  task automatic flush_model();
    for (int c = 0; c < 64; c++) begin
      list_count[c] = 0;
      context_first_command[c] = -1;
      context_command_count[c] = 0;
      context_dropped[c] = 0;
      context_status[c] = '0;
    end
    expect_head = expect_tail;
    model_status = '0;
    model_commits = 0;
    model_commands = 0;
    model_dropped = 0;
    model_past_head = 0;
    model_words_out = 0;
    model_heads_out = 0;
  endtask

  initial
    flush_model();

  // TIMING CHECKS
  function automatic string commit_name(int slot);
    if (expect_case[slot] >= 0)
      return $sformatf("case %0d (handle %05h)", case_number(expect_case[slot]), expect_handle[slot]);
    return $sformatf("handle %05h", expect_handle[slot]);
  endfunction

  function automatic void check_first_word(int slot, int latency);
    int pairs;
    pairs = (expect_first_segments[slot] + 1) / 2;
    if (expect_first_cycle[slot] >= 0 && (latency < expect_first_cycle[slot] || latency > expect_first_cycle[slot] + expect_slack[slot]))
      fail($sformatf("%s: first word in cycle %0d, the canonical plan (%0d segments in the first word, %0d pairs) gives cycle %0d%s",
        commit_name(slot), latency, expect_first_segments[slot], pairs, expect_first_cycle[slot],
        expect_slack[slot] > 0 ? $sformatf(" to %0d", expect_first_cycle[slot] + expect_slack[slot]) : ""));
    if (expect_first_early[slot] && latency > 16 + expect_slack[slot])
      fail($sformatf("%s: first word in cycle %0d, over the limit of %0d", commit_name(slot), latency, 16 + expect_slack[slot]));
  endfunction

  function automatic void check_last_word(int slot, int latency);
    int words;
    int low;
    words = (expect_length[slot] + 63) / 64;
    low = expect_end_low[slot];
    if (expect_latency[slot] >= 0 && expect_latency[slot] + words - 1 > low)
      low = expect_latency[slot] + words - 1;
    if (expect_end_low[slot] >= 0 && (latency < low || latency > expect_end_high[slot] + expect_slack[slot]))
      fail($sformatf("%s: last word in cycle %0d, the canonical plan (%0d segments, %0d words) gives cycles %0d to %0d",
        commit_name(slot), latency, expect_segments[slot], words, low, expect_end_high[slot] + expect_slack[slot]));
  endfunction

  // MONITOR
  logic hold_pending = 1'b0;
  logic [511:0] hold_data = '0;
  logic [6:0] hold_bytes = '0;
  logic hold_end = 1'b0;
  logic [19:0] hold_handle = '0;

  always @(posedge core_clk) begin
    int context_number;
    int slot;
    int word_bytes;
    int base;
    logic [4:0] errors;
    bit command_now;
    int handle_slot;
    int case_index;
    bit last_word;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      finish_run();
    end

    // registers cleared by the bench
    if (clear_requests != clears_done) begin
      clears_done = clear_requests;
      if (clear_mask[3])
        model_commits = 0;
      if (clear_mask[4])
        model_commands = 0;
      if (clear_mask[5])
        model_dropped = 0;
      if (clear_mask[6])
        model_past_head = 0;
      if (clear_mask[7])
        model_words_out = 0;
      if (clear_mask[8])
        model_heads_out = 0;
      model_status = model_status & ~clear_status_bits;
    end

    // reset rules
    if (core_low_now() >= 3) begin
      if (cmd_ready || commit_ready || out_valid || pb_req_valid || pb_rsp_credit)
        fail($sformatf("edge %0d after core_rst_n fell: cmd_ready %b commit_ready %b out_valid %b pb_req_valid %b pb_rsp_credit %b", core_low_now(), cmd_ready, commit_ready, out_valid, pb_req_valid, pb_rsp_credit));
      if (core_low_now() == 3)
        flush_model();
      commands_since_rise = 0;
      commits_since_rise = 0;
      hold_pending = 1'b0;
    end
    if (core_reset_seen && core_high_now() == 3 && !cmd_ready)
      fail("cmd_ready is not high in the third cycle after core_rst_n rose");

    if (core_reset_seen && core_low_now() < 3) begin
      command_now = cmd_valid && cmd_ready;

      // commands
      if (command_now) begin
        context_number = int'(cmd_header[5:0]);
        intake_check(cmd_header, errors);
        model_commands++;
        commands_since_rise++;
        if (context_command_count[context_number] == 0)
          context_first_command[context_number] = commands_taken_seen;
        context_command_count[context_number]++;
        context_command_cycle[context_number] = cycle;
        if (errors != 0) begin
          model_dropped++;
          model_status = model_status | errors;
          context_dropped[context_number]++;
          context_status[context_number] = context_status[context_number] | errors;
        end
        else begin
          list_header[context_number][list_count[context_number]] = cmd_header;
          list_data[context_number][list_count[context_number]] = cmd_data;
          list_count[context_number]++;
        end
      end

      // commits, after a command of the same cycle
      if (commit_valid && commit_ready) begin
        context_number = int'(commit_context);
        if (command_now && int'(cmd_header[5:0]) == context_number)
          same_cycle_commits++;
        if (expect_tail - expect_head >= EXPECT_SLOTS)
          fail("more commits in flight than the scoreboard holds");
        slot = expect_tail % EXPECT_SLOTS;
        model_commit(context_number, int'(commit_length), int'(commit_handle[7:0]));
        if (segments_expected > 0 && model_segments != segments_expected)
          segments_unexpected++;
        for (int i = 0; i < model_length; i++)
          expect_bytes[slot][i] = model_bytes[i];
        expect_length[slot] = model_length;
        expect_handle[slot] = commit_handle;
        expect_commit_cycle[slot] = cycle;
        expect_words_done[slot] = 0;
        expect_seen[slot] = 1'b0;
        expect_segments[slot] = model_segments;
        expect_first_segments[slot] = model_first_segments;
        plan_timing();
        expect_timed[slot] = timing_checks && expect_head == expect_tail;
        expect_slack[slot] = context_command_count[context_number] > 0 && cycle - context_command_cycle[context_number] < 8 ? 3 : 0;
        expect_first_cycle[slot] = plan_first_cycle;
        expect_first_early[slot] = plan_first_early;
        expect_end_low[slot] = plan_end_low;
        expect_end_high[slot] = plan_end_high;
        expect_latency[slot] = -1;
        if (expect_timed[slot]) begin
          timed_commits++;
          if (plan_first_cycle >= 0 && expect_slack[slot] == 0)
            exact_commits++;
        end
        last_commit_cycle = cycle;
        model_commits++;
        commits_since_rise++;
        model_past_head += model_left_out;
        if (model_left_out > 0) begin
          model_status[4] = 1'b1;
          context_status[context_number][4] = 1'b1;
        end

        // case file expectations
        handle_slot = int'(commit_handle[19:8]);
        case_index = handle_case[handle_slot];
        expect_case[slot] = -1;
        if (case_index >= 0) begin
          if (context_command_count[context_number] == handle_command_count[handle_slot]
              && (handle_command_count[handle_slot] == 0 || context_first_command[context_number] == handle_first_command[handle_slot])) begin
            expect_case[slot] = case_index;
            cases_checked++;
            if (model_length != case_field(case_index, 0))
              fail($sformatf("case %0d: bench model gives %0d bytes, the case file %0d", case_number(case_index), model_length, case_field(case_index, 0)));
            if (model_segments != case_field(case_index, 1))
              fail($sformatf("case %0d: bench model plans %0d segments, the case file %0d", case_number(case_index), model_segments, case_field(case_index, 1)));
            if (context_status[context_number] != 5'(case_field(case_index, 2)))
              fail($sformatf("case %0d: bench model status %05b, case file %05b", case_number(case_index), context_status[context_number], 5'(case_field(case_index, 2))));
            if (context_dropped[context_number] != case_field(case_index, 3) || model_left_out != case_field(case_index, 4))
              fail($sformatf("case %0d: bench model drops %0d and leaves out %0d, case file %0d and %0d", case_number(case_index), context_dropped[context_number], model_left_out, case_field(case_index, 3), case_field(case_index, 4)));
          end
          else
            cases_skipped++;
        end

        list_count[context_number] = 0;
        context_first_command[context_number] = -1;
        context_command_count[context_number] = 0;
        context_dropped[context_number] = 0;
        context_status[context_number] = '0;
        expect_tail++;
      end

      // output words
      if (core_rst_n && hold_pending) begin
        if (!out_valid)
          fail("out_valid fell before its word was taken");
        else if (out_data != hold_data || out_bytes != hold_bytes || out_end != hold_end || out_handle != hold_handle)
          fail("output word changed before it was taken");
      end
      hold_pending = out_valid && !out_ready && core_rst_n;
      hold_data = out_data;
      hold_bytes = out_bytes;
      hold_end = out_end;
      hold_handle = out_handle;

      if (out_valid && expect_head == expect_tail)
        fail($sformatf("out_valid with no commit outstanding (handle %05h)", out_handle));
      else if (out_valid) begin
        slot = expect_head % EXPECT_SLOTS;
        if (!expect_seen[slot] && expect_words_done[slot] == 0) begin
          expect_seen[slot] = 1'b1;
          last_latency = int'(cycle - expect_commit_cycle[slot]);
          last_segments = expect_segments[slot];
          last_first_segments = expect_first_segments[slot];
          last_first_cycle = expect_first_cycle[slot];
          last_first_early = expect_first_early[slot];
          last_end_low = expect_end_low[slot];
          last_end_high = expect_end_high[slot];
          last_slack = expect_slack[slot];
          expect_latency[slot] = last_latency;
          if (expect_timed[slot])
            check_first_word(slot, last_latency);
        end
        if (out_ready) begin
          base = 64 * expect_words_done[slot];
          word_bytes = expect_length[slot] - base;
          if (word_bytes > 64)
            word_bytes = 64;
          last_word = expect_length[slot] - base <= 64;
          if (out_handle != expect_handle[slot]) begin
            fail($sformatf("word %0d: out_handle %05h, expected %05h (%0d bytes, commit in cycle %0d, case %0d)", expect_words_done[slot], out_handle, expect_handle[slot],
              expect_length[slot], expect_commit_cycle[slot], expect_case[slot] >= 0 ? case_number(expect_case[slot]) : -1));
            for (int i = expect_head + 1; i < expect_tail && i < expect_head + 4; i++)
              $display("  then handle %05h, %0d bytes, commit in cycle %0d", expect_handle[i % EXPECT_SLOTS], expect_length[i % EXPECT_SLOTS], expect_commit_cycle[i % EXPECT_SLOTS]);
          end
          if (int'(out_bytes) != word_bytes || out_end != last_word)
            fail($sformatf("handle %05h word %0d: out_bytes %0d out_end %b, expected %0d and %b", expect_handle[slot], expect_words_done[slot], out_bytes, out_end, word_bytes, last_word));
          for (int i = 0; i < 64; i++)
            if (i < word_bytes && out_data[8*i +: 8] != expect_bytes[slot][base + i]) begin
              fail($sformatf("handle %05h byte %0d: %02h, expected %02h", expect_handle[slot], base + i, out_data[8*i +: 8], expect_bytes[slot][base + i]));
              break;
            end
          if (expect_case[slot] >= 0)
            for (int i = 0; i < 64; i++)
              if (i < word_bytes && out_data[8*i +: 8] != case_byte(expect_case[slot], base + i)) begin
                fail($sformatf("case %0d byte %0d: %02h, the case file has %02h", case_number(expect_case[slot]), base + i, out_data[8*i +: 8], case_byte(expect_case[slot], base + i)));
                break;
              end
          model_words_out++;
          if (out_end)
            model_heads_out++;
          expect_words_done[slot]++;
          if (last_word || out_end) begin
            last_end_latency = int'(cycle - expect_commit_cycle[slot]);
            if (expect_timed[slot])
              check_last_word(slot, last_end_latency);
            completion_cycle[completed % 8192] = cycle;
            completed++;
            expect_head++;
          end
        end
      end

      // port statistics
      if (commit_valid && !commit_ready)
        commit_refused_cycles++;
      if (!commit_valid && commit_queue.size() > 0)
        commit_waiting_cycles++;
      if (cmd_valid && !cmd_ready)
        command_refused_cycles++;

      // progress
      if (expect_head != expect_tail && !(out_valid && out_ready))
        idle_output_cycles++;
      else
        idle_output_cycles = 0;
      if (progress_limit > 0 && idle_output_cycles > progress_limit) begin
        fail($sformatf("no output word for %0d cycles with %0d commits outstanding", progress_limit, expect_tail - expect_head));
        idle_output_cycles = 0;
      end
      if (core_rst_n && !cmd_ready)
        ready_low_cycles++;
      else
        ready_low_cycles = 0;
      if (ready_low_cycles == 1000)
        fail("cmd_ready low for 1000 cycles");
    end
  end

  // PACKET BUFFER MODEL
  typedef struct packed {
    logic [4:0] tag;
    logic [1:0] beat;
    logic [19:0] handle;
    longint ready;
  } beat_item_t;

  beat_item_t beat_queue [$];
  int pb_skew = 3;
  bit pb_grant_hold = 1'b0;
  int pb_grant_interval = 1;
  int pb_grant_budget = -1;
  int pb_grant_limit = 32;
  int pb_first_delay_low = 1;
  int pb_first_delay_high = 2;
  int pb_beat_gap = 0;
  bit pb_shuffle = 1'b0;
  int pb_late_delay = 0;
  bit pb_fast = 1'b0;
  bit pb_junk = 1'b1;
  // Cycles from a return credit to the beat that it allows: with a credit high in cycle c, a waiting
  // beat is valid in cycle c + pb_credit_answer. 1 (the default) answers at once; a delay line of
  // pb_credit_answer - 1 cycles on the return credits gives the rest.
  int pb_credit_answer = 1;
  longint pb_credit_usable [$];                // per return credit held, the first cycle it may be used

  bit pb_active = 1'b0;
  int pb_grants = 0;
  int pb_grants_seen = 0;
  int pb_requests = 0;
  int pb_return_credits = 0;
  int pb_return_total = 0;
  int pb_beats_sent = 0;
  int pb_since_grant = 0;
  bit pb_tag_busy [0:31];
  int pb_tag_left [0:31];

  initial
    for (int t = 0; t < 32; t++) begin
      pb_tag_busy[t] = 1'b0;
      pb_tag_left[t] = 0;
    end

  function automatic logic [511:0] beat_data(logic [19:0] handle, int beat);
    logic [511:0] data;
    int length;
    int index;
    length = handle_length[int'(handle[19:8])];
    for (int b = 0; b < 64; b++) begin
      index = 64 * beat + b;
      if (index < length || !pb_junk)
        data[8*b +: 8] = head_byte(int'(handle[7:0]), index);
      else
        data[8*b +: 8] = 8'(random_word());
    end
    return data;
  endfunction

  always @(posedge core_clk) begin
    beat_item_t item;
    int pick;
    longint ready_time;
    int order [0:3];
    int swap;
    int other;

    if (!core_rst_n) begin
      pb_active = 1'b0;
      pb_grants = 0;
      pb_grants_seen = 0;
      pb_requests = 0;
      pb_return_credits = 0;
      pb_credit_usable.delete();
      pb_return_total = 0;
      pb_beats_sent = 0;
      pb_since_grant = 0;
      beat_queue.delete();
      for (int t = 0; t < 32; t++) begin
        pb_tag_busy[t] = 1'b0;
        pb_tag_left[t] = 0;
      end
      pb_req_credit <= 1'b0;
      pb_rsp_valid <= 1'b0;
    end
    else begin
      if (core_high_now() > pb_skew)
        pb_active = 1'b1;

      // return credits from the PRW
      if (pb_rsp_credit && core_checking()) begin
        if (!pb_active)
          fail("pb_rsp_credit while the packet buffer is still in reset");
        if (core_high_now() < 18)
          fail($sformatf("pb_rsp_credit %0d cycles after core_rst_n rose, before the PRW may send one", core_high_now()));
        pb_return_credits++;
        pb_credit_usable.push_back(cycle + longint'(pb_credit_answer - 1));
        pb_return_total++;
        if (pb_return_total > 4 + pb_beats_sent)
          fail($sformatf("PRW granted %0d return credits for %0d beats", pb_return_total, pb_beats_sent));
      end
      if (core_checking() && core_high_now() == 40 && pb_return_total < 4)
        fail($sformatf("only %0d return credits 40 cycles after reset", pb_return_total));

      // head requests
      if (pb_req_valid && !pb_active && core_checking() && core_high_now() > 2)
        fail("head request before the packet buffer granted a credit");
      if (pb_req_valid && pb_active) begin
        last_request_cycle = cycle;
        if (pb_requests >= pb_grants_seen)
          fail($sformatf("head request %0d with only %0d request credits", pb_requests + 1, pb_grants_seen));
        if (pb_tag_busy[pb_req_tag])
          fail($sformatf("head request reuses tag %0d before its four beats were sent", pb_req_tag));
        pb_requests++;
        pb_tag_busy[pb_req_tag] = 1'b1;
        pb_tag_left[pb_req_tag] = 4;
        for (int w = 0; w < 4; w++)
          order[w] = w;
        if (pb_shuffle)
          for (int w = 3; w > 0; w--) begin
            swap = random_range(0, w);
            other = order[w];
            order[w] = order[swap];
            order[swap] = other;
          end
        ready_time = cycle + (pb_fast ? 1 : random_range(pb_first_delay_low, pb_first_delay_high));
        for (int w = 0; w < 4; w++) begin
          item.tag = pb_req_tag;
          item.beat = 2'(order[w]);
          item.handle = pb_req_handle;
          item.ready = ready_time;
          if (pb_late_delay > 0 && order[w] != 0)
            item.ready = ready_time + pb_late_delay + random_range(0, 20);
          beat_queue.push_back(item);
          ready_time = ready_time + 1 + (pb_beat_gap > 0 ? random_range(0, pb_beat_gap) : 0);
        end
      end

      // request credits seen by the PRW at this edge
      if (pb_req_credit)
        pb_grants_seen++;

      // return beats
      pick = -1;
      if (pb_active && pb_credit_usable.size() > 0 && pb_credit_usable[0] <= cycle)
        for (int i = 0; i < beat_queue.size(); i++)
          if (beat_queue[i].ready <= cycle) begin
            if (pick < 0 || (pb_shuffle && random_percent(40)))
              pick = i;
          end
      if (pick >= 0) begin
        item = beat_queue[pick];
        beat_queue.delete(pick);
        pb_rsp_valid <= 1'b1;
        pb_rsp_tag <= item.tag;
        pb_rsp_beat <= item.beat;
        pb_rsp_data <= beat_data(item.handle, int'(item.beat));
        pb_return_credits--;
        void'(pb_credit_usable.pop_front());
        pb_beats_sent++;
        pb_tag_left[item.tag]--;
        if (pb_tag_left[item.tag] == 0)
          pb_tag_busy[item.tag] = 1'b0;
      end
      else begin
        pb_rsp_valid <= 1'b0;
        pb_rsp_tag <= 5'(random_word());
        pb_rsp_beat <= 2'(random_word());
      end

      // request credits to the PRW
      pb_since_grant++;
      if (pb_active && core_high_now() >= pb_skew + 16 && !pb_grant_hold && pb_grant_budget != 0
          && pb_since_grant >= pb_grant_interval && pb_grants - pb_requests < pb_grant_limit) begin
        pb_req_credit <= 1'b1;
        pb_grants++;
        pb_since_grant = 0;
        if (pb_grant_budget > 0)
          pb_grant_budget--;
      end
      else
        pb_req_credit <= 1'b0;
    end
  end

  function automatic int busy_tags();
    int count;
    count = 0;
    for (int t = 0; t < 32; t++)
      if (pb_tag_busy[t])
        count++;
    return count;
  endfunction

  function automatic bit pb_idle();
    return beat_queue.size() == 0;
  endfunction

  // RING MASTER
  typedef struct packed {
    logic pass;
    logic [15:0] data;
  } flit_item_t;

  flit_item_t ring_queue [$];
  logic pass_expected [0:7];
  logic [15:0] pass_data [0:7];
  int ring_requests = 0;
  int ring_responses = 0;
  int ring_aborts = 0;
  int response_state = 0;
  logic [15:0] response_header = '0;
  logic [15:0] response_data = '0;
  longint ring_cycle = 0;

  initial
    for (int i = 0; i < 8; i++) begin
      pass_expected[i] = 1'b0;
      pass_data[i] = '0;
    end

  always @(posedge ring_clk) begin
    flit_item_t item;
    int here;
    ring_cycle++;
    here = int'(ring_cycle % 8);

    // ring outputs
    if (!ring_rst_n) begin
      for (int i = 0; i < 8; i++)
        pass_expected[i] = 1'b0;
      if (ring_requests != ring_responses)
        ring_aborts++;
      ring_responses = ring_requests;
      response_state = 0;
      ring_queue.delete();
      if (ring_low_now() >= 3 && ring_out_valid)
        fail($sformatf("ring_out_valid high %0d ring edges after ring_rst_n fell", ring_low_now()));
    end
    else if (ring_checking()) begin
      if (pass_expected[here]) begin
        pass_expected[here] = 1'b0;
        if (!ring_out_valid || ring_out_data != pass_data[here])
          fail($sformatf("pass-through flit %04h: ring_out_valid %b data %04h", pass_data[here], ring_out_valid, ring_out_data));
      end
      else if (response_state == 1) begin
        if (!ring_out_valid)
          fail("response data flit does not follow its header");
        response_data = ring_out_data;
        response_state = 0;
        ring_responses++;
      end
      else if (ring_out_valid) begin
        if (ring_requests == ring_responses)
          fail($sformatf("flit %04h on ring_out with no request outstanding", ring_out_data));
        response_header = ring_out_data;
        response_state = 1;
      end
    end

    // ring inputs, from the third edge after the reset rose
    if (ring_high_now() >= 2 && ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= item.data;
      if (item.pass) begin
        pass_expected[(here + 2) % 8] = 1'b1;
        pass_data[(here + 2) % 8] = item.data;
      end
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(random_word());
    end
  end

  function automatic int register_error(int address);
    return address > 9 ? 1 : 0;
  endfunction

  int ring_round_trip = 0;

  // answered is 0 when a ring reset lost the transaction
  task automatic ring_access(input bit write, input int address, input logic [15:0] write_data, output logic [15:0] read_data, output bit error_bit, output bit answered);
    flit_item_t item;
    logic [15:0] header;
    int aborts;
    int waited;
    header = {1'b0, write, ring_id, 1'b0, 1'b0, 8'(address)};
    aborts = ring_aborts;
    item.pass = 1'b0;
    item.data = header;
    ring_queue.push_back(item);
    item.data = write_data;
    ring_queue.push_back(item);
    ring_requests++;
    waited = 0;
    while (ring_responses != ring_requests && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = ring_aborts == aborts && ring_responses == ring_requests && waited < 400;
    ring_round_trip = waited;
    read_data = response_data;
    error_bit = response_header[9];
    if (waited >= 400) begin
      fail($sformatf("ring access to %02h got no response", address));
      ring_responses = ring_requests;
    end
    else if (answered) begin
      if (response_header != {1'b1, write, ring_id, response_header[9], 1'b0, 8'(address)})
        fail($sformatf("response header %04h to request %04h", response_header, header));
      if (response_header[9] != register_error(address))
        fail($sformatf("error bit %b for address %02h", response_header[9], address));
      if (write && response_data != write_data)
        fail($sformatf("write response data %04h, written %04h", response_data, write_data));
      if (!write && register_error(address) && response_data != 0)
        fail($sformatf("read of unmapped %02h returned %04h", address, response_data));
    end
  endtask

  task automatic ring_read(int address, output logic [15:0] value);
    bit error_bit;
    bit answered;
    ring_access(1'b0, address, 16'(random_word()), value, error_bit, answered);
    if (!answered)
      fail($sformatf("read of %02h lost", address));
  endtask

  task automatic ring_write(int address, logic [15:0] value);
    logic [15:0] echo;
    bit error_bit;
    bit answered;
    ring_access(1'b1, address, value, echo, error_bit, answered);
    if (!answered)
      fail($sformatf("write of %02h lost", address));
  endtask

  task automatic ring_pass_traffic(int pairs);
    flit_item_t item;
    logic [15:0] header;
    for (int i = 0; i < pairs; i++) begin
      header = 16'(random_word());
      header[8] = 1'b0;
      if (header[15:14] < 2 && header[13:10] == ring_id)
        header[13:10] = ring_id + 4'(random_range(1, 15));
      item.pass = 1'b1;
      item.data = header;
      ring_queue.push_back(item);
      // a data flit that looks like a request to this node
      item.data = random_percent(50) ? {2'(random_range(0, 1)), ring_id, 2'b00, 8'(random_range(0, 9))} : 16'(random_word());
      ring_queue.push_back(item);
      if (random_percent(30)) begin
        while (ring_queue.size() > 0)
          @(posedge ring_clk);
        repeat (random_range(0, 3)) @(posedge ring_clk);
      end
    end
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  // REGISTER CHECKS
  task automatic clear_registers();
    for (int address = 3; address <= 9; address++)
      ring_write(address, 16'(random_word()));
    ring_write(2, 16'h001F);
    clear_mask = 16'h01F8;
    clear_status_bits = 5'h1F;
    clear_requests++;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic clear_status(logic [4:0] bits);
    ring_write(2, {11'(random_word()), bits});
    clear_mask = '0;
    clear_status_bits = bits;
    clear_requests++;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  task automatic check_registers();
    logic [15:0] value;
    ring_read(0, value);
    if (value != 16'h5052)
      fail($sformatf("id reads %04h", value));
    ring_read(2, value);
    if (value[4:0] != model_status || value[15:5] != 0)
      fail($sformatf("status reads %04h, expected %02h", value, model_status));
    ring_read(3, value);
    if (value != 16'(model_commits))
      fail($sformatf("commits reads %0d, expected %0d", value, 16'(model_commits)));
    ring_read(4, value);
    if (value != 16'(model_commands))
      fail($sformatf("commands reads %0d, expected %0d", value, 16'(model_commands)));
    ring_read(5, value);
    if (value != 16'(model_dropped))
      fail($sformatf("dropped reads %0d, expected %0d", value, 16'(model_dropped)));
    ring_read(6, value);
    if (value != 16'(model_past_head))
      fail($sformatf("past_head_count reads %0d, expected %0d", value, 16'(model_past_head)));
    ring_read(7, value);
    if (value != 16'(model_words_out))
      fail($sformatf("words_out reads %0d, expected %0d", value, 16'(model_words_out)));
    ring_read(8, value);
    if (value != 16'(model_heads_out))
      fail($sformatf("heads_out reads %0d, expected %0d", value, 16'(model_heads_out)));
    ring_read(9, value);
    if (value > 4)
      fail($sformatf("intake_peak reads %0d", value));
    $display("registers: status %02h commits %0d commands %0d dropped %0d past_head %0d words %0d heads %0d intake_peak %0d",
      model_status, model_commits, model_commands, model_dropped, model_past_head, model_words_out, model_heads_out, value);
  endtask

  // COMMON STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(command_queue.size() == 0 && commit_queue.size() == 0 && !cmd_valid && !commit_valid && expect_head == expect_tail && pb_idle())) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not idle after %0d cycles: %0d commands and %0d commits queued, %0d heads outstanding, %0d beats pending", limit, command_queue.size(), commit_queue.size(), expect_tail - expect_head, beat_queue.size()));
    wait_cycles(8);

    // an idle PRW holds every return credit, and takes a command, and a commit when it holds a request credit
    if (core_rst_n && core_reset_seen && core_high_now() > 40) begin
      if (pb_return_credits != 4)
        fail($sformatf("the packet buffer holds %0d return credits with the PRW idle, expected 4", pb_return_credits));
      if (!cmd_ready)
        fail("cmd_ready low with the PRW idle");
      if (!commit_ready && pb_grants_seen > pb_requests)
        fail($sformatf("commit_ready low with the PRW idle and %0d request credits granted", pb_grants_seen - pb_requests));
    end
  endtask

  task automatic wait_commands_taken();
    while (command_queue.size() > 0 || cmd_valid)
      @(posedge core_clk);
  endtask

  task automatic set_realistic();
    pb_fast = 1'b0;
    pb_first_delay_low = 1;
    pb_first_delay_high = 2;
    pb_beat_gap = 0;
    pb_shuffle = 1'b0;
    pb_late_delay = 0;
  endtask

  task automatic set_scrambled();
    pb_fast = 1'b0;
    pb_first_delay_low = 1;
    pb_first_delay_high = 8;
    pb_beat_gap = 3;
    pb_shuffle = 1'b1;
    pb_late_delay = 0;
  endtask

  // reset input falls at a random phase and stays low for low_cycles core cycles
  task automatic pulse_core_reset(real low_cycles);
    @(posedge core_clk);
    #(period_ns * (0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0));
    core_rst_n = 1'b0;
    #(period_ns * low_cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(real low_cycles);
    @(posedge ring_clk);
    #(ring_period_ns * (0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0));
    ring_rst_n = 1'b0;
    #(ring_period_ns * low_cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_up();
    pb_skew = random_range(0, 10);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (24) @(posedge core_clk);
    fork
      begin
        #(period_ns * real'(random_range(100, 900)) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(ring_period_ns * real'(random_range(100, 900)) / 1000.0);
        ring_rst_n = 1'b1;
      end
    join
    wait_cycles(30);
  endtask

  function automatic logic [31:0] random_command(int context_number, int error_percent);
    int opcode;
    int offset;
    int length;
    opcode = random_range(0, 2);
    length = opcode == 1 ? (random_percent(70) ? random_range(1, 32) : random_range(1, 200)) : random_range(1, 32);
    if (opcode == 0)
      offset = random_percent(20) ? random_range(250, 256) : random_range(0, 256);
    else
      offset = random_range(0, 256 - length);
    if (random_percent(error_percent))
      case (random_range(0, 4))
        0: opcode = 3;
        1: length = 0;
        2: length = random_range(33, 40);
        3: offset = opcode == 0 ? random_range(257, 511) : random_range(257 - length, 300);
        default: offset = random_range(240, 256);
      endcase
    return command_word(opcode, context_number, offset, length);
  endfunction

  function automatic int random_commit_length();
    case (random_range(0, 7))
      0: return random_range(0, 16);
      1: return random_range(17, 127);
      2: return random_range(128, 255);
      3: return 256;
      4: return random_range(257, 511);
      5: return 64 * random_range(0, 4);
      default: return random_range(200, 511);
    endcase
  endfunction

  function automatic void random_traffic(int commits, int context_low, int context_high, int max_commands, int error_percent, int race_percent);
    int context_number;
    int count;
    int first;
    int command_index;
    for (int i = 0; i < commits; i++) begin
      context_number = random_range(context_low, context_high);
      count = random_range(0, max_commands);
      first = -1;
      for (int j = 0; j < count; j++) begin
        command_index = queue_command(random_command(context_number, error_percent), random_data());
        if (j == 0)
          first = command_index;
      end
      void'(queue_commit(context_number, random_commit_length(), random_range(0, 255), -1, first, count, count > 0 && random_percent(race_percent)));
    end
  endfunction

  function automatic real throughput(int first, int last);
    longint cycles;
    cycles = completion_cycle[last % 8192] - completion_cycle[first % 8192];
    return real'(last - first) * 1000.0 / (real'(cycles) * period_ns);
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    int start;
    real mpps;
    logic [15:0] peak;
    load_cases("tests/cases/workload.hex");
    set_realistic();
    out_ready_percent = 100;
    start_up();
    start = completed;
    for (int k = 0; k < case_total; k++)
      queue_case(k, 1'b0);
    wait_idle(40 * case_total + 2000);
    if (cases_checked != case_total)
      fail($sformatf("%0d of %0d workload cases ran as written", cases_checked, case_total));
    mpps = throughput(start + case_total / 10, start + case_total - case_total / 10);
    $display("commit port: %0d cycles refused, %0d cycles waiting for commands; command port: %0d cycles refused",
      commit_refused_cycles, commit_waiting_cycles, command_refused_cycles);
    $display("workload: %0d commits, %0d words, steady state %.1f Mpps", case_total, model_words_out, mpps);
    $display("FIGURE mpps %.1f", mpps);
    if (mpps < 200.0)
      fail($sformatf("workload runs at %.1f Mpps, below the 200 Mpps target", mpps));
    check_registers();
    ring_read(9, peak);
    $display("intake peak depth %0d", peak);
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    int worst;
    int worst_behind;
    int worst_late;
    int late_case;
    int latency;
    string timing;
    string plan_text;
    load_cases("tests/cases/latency.hex");
    pb_fast = 1'b1;
    pb_shuffle = 1'b0;
    pb_beat_gap = 0;
    pb_late_delay = 0;
    out_ready_percent = 100;
    start_up();
    worst = 0;
    worst_behind = 0;
    worst_late = 0;
    late_case = -1;
    timing_checks = 1'b1;
    for (int k = 0; k < case_total; k++) begin
      wait_idle(2000);
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        // first the commit right behind its commands, then once they are written
        commit_hold = repeat_index == 1;
        queue_case(k, 1'b0);
        wait_commands_taken();
        wait_cycles(8);
        commit_hold = 1'b0;
        while (commit_queue.size() > 0 || commit_valid)
          @(posedge core_clk);
        wait_idle(2000);
        latency = last_latency;
        if (repeat_index == 0)
          timing = "behind its commands";
        else
          timing = "after its commands were written";
        if (last_request_cycle - last_commit_cycle != 1)
          fail($sformatf("case %0d: head request in cycle %0d after the commit, expected 1", case_number(k), last_request_cycle - last_commit_cycle));
        if (last_first_cycle < 0)
          plan_text = "not fixed";
        else if (last_slack > 0)
          plan_text = $sformatf("%0d to %0d", last_first_cycle, last_first_cycle + last_slack);
        else
          plan_text = $sformatf("%0d", last_first_cycle);
        $display("latency case %0d, commit %s: %0d cycles (plan %s), last word in cycle %0d (plan %0d to %0d), %0d bytes, %0d segments (case file %0d), %0d in the first word",
          case_number(k), timing, latency, plan_text, last_end_latency, last_end_low, last_end_high + last_slack,
          case_field(k, 0), last_segments, case_field(k, 1), last_first_segments);

        // figures by condition of the target
        if (!last_first_early) begin
          if (latency > worst_late) begin
            worst_late = latency;
            late_case = case_number(k);
          end
        end
        else if (repeat_index == 0) begin
          if (latency > worst_behind)
            worst_behind = latency;
        end
        else if (latency > worst)
          worst = latency;
      end
    end
    timing_checks = 1'b0;
    if (cases_checked != 2 * case_total)
      fail("latency cases did not run as written");
    if (timed_commits != 2 * case_total)
      fail($sformatf("%0d of %0d latency commits were timed", timed_commits, 2 * case_total));
    $display("first word cycle checked exactly on %0d of %0d commits", exact_commits, timed_commits);
    $display("FIGURE first_word_cycles %0d", worst);
    $display("FIGURE first_word_cycles_behind_commands %0d", worst_behind);
    if (late_case >= 0) begin
      $display("first words with original bytes past byte 127 are outside the target, worst %0d cycles in case %0d", worst_late, late_case);
      $display("FIGURE first_word_cycles_past_byte_127 %0d", worst_late);
    end
    command_burst_checks();
  endtask

  // COMMAND BURSTS BEHIND A COMMIT
  // The commit's edit-list read takes the edit banks for one cycle and its payload reads refuse
  // one write each, while the intake writes two commands a cycle to different slots. Eight
  // commands to one context right behind the commit may therefore be held back one cycle at most.
  task automatic command_burst_checks();
    int refused_before;
    int refused;
    int worst;
    worst = 0;
    for (int position = 0; position < 4; position++)
      for (int payload_count = 1; payload_count <= 8; payload_count++)
        for (int delay = 0; delay < 3; delay++) begin
          wait_idle(2000);

          // dropped commands move the burst to every buffer position
          while (commands_taken % 4 != position) begin
            void'(queue_command(command_word(3, 63, 0, 1), '0));
            wait_commands_taken();
          end

          for (int j = 0; j < payload_count; j++)
            void'(queue_command(command_word(2, 60, 8 * j, 8), random_data()));
          wait_commands_taken();
          wait_cycles(10);
          void'(queue_commit(60, 256, random_range(0, 255), -1, -1, payload_count, 1'b0));
          while (commit_queue.size() > 0 || commit_valid)
            @(posedge core_clk);
          wait_cycles(delay);

          refused_before = command_refused_cycles;
          for (int j = 0; j < 8; j++)
            void'(queue_command(command_word(j % 2 == 0 ? 2 : 0, 10, 4 * j, 4), random_data()));
          wait_commands_taken();
          refused = command_refused_cycles - refused_before;
          if (refused > 1)
            fail($sformatf("eight commands behind a commit with %0d payload reads (position %0d, delay %0d) held back %0d cycles", payload_count, position, delay, refused));
          if (refused > worst)
            worst = refused;
          void'(queue_commit(10, 256, random_range(0, 255), -1, -1, 8, 1'b0));
        end
    wait_idle(2000);
    $display("command bursts behind a commit: held back %0d cycles at most", worst);
  endtask

  // TEST: DIRECTED AND RANDOM CASE FILES
  task automatic test_directed();
    load_cases("tests/cases/directed.hex");
    set_scrambled();
    out_ready_percent = 60;
    command_gap_percent = 20;
    commit_gap_percent = 20;
    start_up();
    for (int k = 0; k < case_total; k++)
      queue_case(k, 1'b0);
    wait_idle(200 * case_total + 2000);
    if (cases_checked != case_total)
      fail($sformatf("%0d of %0d directed cases ran as written", cases_checked, case_total));
    check_registers();
    // once more at full rate, with beats in order
    set_realistic();
    out_ready_percent = 100;
    command_gap_percent = 0;
    commit_gap_percent = 0;
    for (int k = 0; k < case_total; k++)
      queue_case(k, 1'b0);
    wait_idle(200 * case_total + 2000);
    check_registers();
  endtask

  task automatic test_random();
    load_cases("tests/cases/random.hex");
    set_scrambled();
    out_ready_percent = 75;
    command_gap_percent = 10;
    commit_gap_percent = 10;
    start_up();
    for (int k = 0; k < case_total; k++)
      queue_case(k, 1'b0);
    wait_idle(100 * case_total + 2000);
    if (cases_checked != case_total)
      fail($sformatf("%0d of %0d random cases ran as written", cases_checked, case_total));
    check_registers();
    clear_registers();
    for (int round = 0; round < 6; round++) begin
      out_ready_percent = random_range(40, 100);
      command_gap_percent = random_range(0, 40);
      commit_gap_percent = random_range(0, 40);
      pb_shuffle = random_percent(50);
      random_traffic(200, 8 * round, 8 * round + random_range(1, 12), 10, 10, 20);
      wait_idle(20000);
    end
    check_registers();
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    int context_number;
    logic [15:0] value;
    set_realistic();
    out_ready_percent = 100;
    start_up();

    // full heads in every staging slot, then a short head with edits past it
    for (int i = 0; i < 34; i++) begin
      void'(queue_command(command_word(2, i, 180, 32), random_data()));
      void'(queue_commit(i, 256 + 7 * i, random_range(0, 255), -1, -1, 1, 1'b0));
    end
    wait_idle(5000);
    clear_registers();
    context_number = 40;
    void'(queue_command(command_word(2, context_number, 200, 8), random_data()));
    void'(queue_command(command_word(2, context_number, 76, 8), random_data()));
    void'(queue_command(command_word(0, context_number, 80, 4), random_data()));
    void'(queue_command(command_word(0, context_number, 81, 4), random_data()));
    void'(queue_command(command_word(1, context_number, 70, 20), random_data()));
    void'(queue_command(command_word(2, context_number, 10, 5), random_data()));
    void'(queue_command(command_word(2, context_number, 72, 8), random_data()));
    void'(queue_commit(context_number, 80, random_range(0, 255), -1, -1, 7, 1'b0));
    wait_idle(2000);
    ring_read(2, value);
    if (value != 16'h0010)
      fail($sformatf("status %04h after edits past the head, expected 0010", value));
    ring_read(6, value);
    if (value != 4)
      fail($sformatf("past_head_count %0d, expected 4", value));
    ring_read(5, value);
    if (value != 0)
      fail($sformatf("dropped %0d, expected 0", value));
    check_registers();

    // heads shorter than a word, empty heads, edits at the very end
    for (int length = 0; length < 6; length++) begin
      void'(queue_command(command_word(0, 41, length, 3), random_data()));
      void'(queue_command(command_word(2, 41, 0, 1), random_data()));
      void'(queue_command(command_word(1, 41, 0, 2), random_data()));
      void'(queue_commit(41, length, random_range(0, 255), -1, -1, 3, 1'b0));
    end
    void'(queue_command(command_word(1, 42, 0, 256), random_data()));
    void'(queue_commit(42, 300, random_range(0, 255), -1, -1, 1, 1'b0));
    void'(queue_command(command_word(1, 42, 0, 40), random_data()));
    void'(queue_commit(42, 40, random_range(0, 255), -1, -1, 1, 1'b0));
    void'(queue_command(command_word(0, 42, 256, 32), random_data()));
    void'(queue_command(command_word(2, 42, 224, 32), random_data()));
    void'(queue_commit(42, 511, random_range(0, 255), -1, -1, 2, 1'b0));
    void'(queue_command(command_word(0, 42, 256, 32), random_data()));
    void'(queue_commit(42, 255, random_range(0, 255), -1, -1, 1, 1'b0));
    wait_idle(3000);
    check_registers();

    // deletes and overwrites around head-word boundaries
    void'(queue_command(command_word(1, 45, 0, 14), random_data()));
    void'(queue_commit(45, 256, random_range(0, 255), -1, -1, 1, 1'b0));
    void'(queue_command(command_word(1, 45, 14, 128), random_data()));
    void'(queue_commit(45, 256, random_range(0, 255), -1, -1, 1, 1'b0));
    for (int j = 0; j < 4; j++)
      void'(queue_command(command_word(2, 46, 40 + 56 * j, 8), random_data()));
    void'(queue_commit(46, 256, random_range(0, 255), -1, -1, 4, 1'b0));
    for (int boundary = 64; boundary < 256; boundary += 64)
      for (int shift = -3; shift <= 3; shift += 3) begin
        void'(queue_command(command_word(1, 47, boundary + shift - 2, 5), random_data()));
        void'(queue_command(command_word(2, 47, boundary + shift + 20, 3), random_data()));
        void'(queue_command(command_word(1, 47, boundary - 64 + shift + 30, 70), random_data()));
        void'(queue_commit(47, 256, random_range(0, 255), -1, -1, 3, 1'b0));
      end
    wait_idle(3000);

    // inserts at byte 0 ahead of the first copy, on back-to-back commits
    for (int i = 0; i < 12; i++) begin
      for (int j = 0; j <= i % 3 + 1; j++)
        void'(queue_command(command_word(0, 48 + i % 4, 0, 1 + 5 * j + i), random_data()));
      void'(queue_commit(48 + i % 4, i % 4 == 0 ? 256 : i % 4 == 1 ? 100 : i % 4 == 2 ? 40 : 200, random_range(0, 255), -1, -1, i % 3 + 2, 1'b0));
    end
    wait_idle(3000);

    // each intake error alone
    clear_registers();
    void'(queue_command(command_word(3, 43, 0, 4), '0));
    wait_idle(500);
    ring_read(2, value);
    if (value != 16'h0001)
      fail($sformatf("status %04h after opcode 3, expected 0001", value));
    clear_status(5'h01);
    void'(queue_command(command_word(3, 43, 300, 60), '0));
    wait_idle(500);
    ring_read(2, value);
    if (value != 16'h0001)
      fail($sformatf("status %04h after opcode 3 of length 60 at 300, expected 0001", value));
    clear_status(5'h01);
    void'(queue_command(command_word(0, 43, 0, 0), '0));
    void'(queue_command(command_word(1, 43, 10, 0), '0));
    void'(queue_command(command_word(2, 43, 10, 33), '0));
    void'(queue_command(command_word(0, 43, 10, 33), '0));
    wait_idle(500);
    ring_read(2, value);
    if (value != 16'h0002)
      fail($sformatf("status %04h after bad lengths, expected 0002", value));
    clear_status(5'h02);
    void'(queue_command(command_word(0, 43, 257, 4), '0));
    void'(queue_command(command_word(1, 43, 250, 7), '0));
    void'(queue_command(command_word(2, 43, 255, 2), '0));
    void'(queue_command(command_word(1, 43, 511, 1), '0));
    wait_idle(500);
    ring_read(2, value);
    if (value != 16'h0004)
      fail($sformatf("status %04h after bad ranges, expected 0004", value));
    void'(queue_command(command_word(0, 43, 300, 40), '0));
    wait_idle(500);
    ring_read(2, value);
    if (value != 16'h0006)
      fail($sformatf("status %04h after a long insert past 256, expected 0006", value));
    clear_status(5'h02);
    ring_read(2, value);
    if (value != 16'h0004)
      fail($sformatf("status %04h after clearing bit 1 alone, expected 0004", value));
    ring_read(5, value);
    if (value != 11)
      fail($sformatf("dropped %0d, expected 11", value));
    ring_read(4, value);
    if (value != 11)
      fail($sformatf("commands %0d, expected 11", value));
    void'(queue_commit(43, 256, random_range(0, 255), -1, -1, 11, 1'b0));
    wait_idle(1000);
    check_registers();

    // nine and more commands to one context
    clear_registers();
    for (int j = 0; j < 10; j++)
      void'(queue_command(command_word(0, 44, 16 * j, 4), random_data()));
    void'(queue_command(command_word(3, 44, 0, 4), '0));
    void'(queue_commit(44, 256, random_range(0, 255), -1, -1, 11, 1'b0));
    void'(queue_command(command_word(2, 44, 0, 4), random_data()));
    void'(queue_commit(44, 256, random_range(0, 255), -1, -1, 1, 1'b0));
    wait_idle(2000);
    ring_read(2, value);
    if (value != 16'h0009)
      fail($sformatf("status %04h after ten commands and an opcode 3, expected 0009", value));
    ring_read(5, value);
    if (value != 3)
      fail($sformatf("dropped %0d, expected 3", value));
    check_registers();

    // random errors everywhere
    clear_registers();
    random_traffic(300, 0, 63, 11, 30, 10);
    wait_idle(20000);
    check_registers();
  endtask

  // TEST: BACK-PRESSURE
  function automatic void queue_wide_commit(int context_number);
    for (int j = 1; j <= 4; j++)
      void'(queue_command(command_word(0, context_number, 51 * j, 8), random_data()));
    void'(queue_commit(context_number, random_range(256, 511), random_range(0, 255), -1, -1, 4, 1'b0));
  endfunction

  task automatic test_backpressure();
    int start;
    real mpps;
    set_realistic();
    out_ready_percent = 100;
    start_up();

    // a single five-word head, then nothing
    queue_wide_commit(3);
    wait_cycles(60);
    if (completed != 1)
      fail("a lone five-word head did not leave within 60 cycles");
    wait_idle(1000);

    // stalls, then full rate
    start = completed;
    for (int i = 0; i < 1000; i++)
      queue_wide_commit(i % 64);
    wait_cycles(20);
    out_hold_cycles = 20;
    while (completed < start + 150)
      @(posedge core_clk);
    out_hold_cycles = 20;
    while (completed < start + 300)
      @(posedge core_clk);
    out_hold_cycles = 20;
    wait_idle(20000);
    mpps = throughput(start + 350, start + 950);
    $display("five-word heads after out_ready stalls: %.1f Mpps", mpps);
    if (mpps < 200.0)
      fail($sformatf("five-word heads after a stall run at %.1f Mpps, below 200", mpps));

    // random back-pressure
    for (int i = 0; i < 200; i++)
      queue_wide_commit(i % 64);
    out_ready_percent = 50;
    wait_idle(20000);
    out_ready_percent = 100;
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 10; i++)
        queue_wide_commit(i);
      wait_cycles(random_range(0, 30));
      out_hold_cycles = random_range(1, 80);
    end
    wait_idle(20000);
    random_traffic(300, 0, 63, 6, 0, 0);
    out_ready_percent = 20;
    wait_idle(30000);
    out_ready_percent = 100;
    check_registers();
  endtask

  // TEST: CREDITS
  task automatic test_credits();
    int count_before;
    int waited;
    set_realistic();
    out_ready_percent = 100;

    // no request credit for a long time
    pb_grant_hold = 1'b1;
    start_up();
    progress_limit = 0;
    random_traffic(20, 0, 19, 3, 0, 0);
    wait_cycles(400);
    if (model_commits != 0 || pb_requests != 0)
      fail($sformatf("%0d commits taken and %0d head requests without a request credit", model_commits, pb_requests));
    pb_grant_hold = 1'b0;
    pb_grant_interval = 25;
    wait_idle(5000);
    pb_grant_interval = 1;
    progress_limit = 3000;

    // exactly 32 credits after reset, each side released at its limit
    for (int round = 0; round < 2; round++) begin
      pb_skew = round == 0 ? 0 : 10;
      pulse_core_reset(8.0 + real'(random_range(0, 4)));
      pb_grant_budget = 32;
      wait_cycles(10);
      progress_limit = 0;
      count_before = completed;
      random_traffic(40, 0, 63, 2, 0, 0);
      wait_cycles(600);
      if (completed - count_before != 32)
        fail($sformatf("skew %0d: %0d heads left on 32 request credits, expected 32", pb_skew, completed - count_before));
      if (pb_requests != 32)
        fail($sformatf("skew %0d: %0d head requests on 32 credits", pb_skew, pb_requests));
      pb_grant_budget = -1;
      wait_idle(5000);
      progress_limit = 3000;
    end

    // slow credits and few of them
    pb_grant_interval = 9;
    pb_grant_limit = 3;
    random_traffic(100, 0, 63, 4, 0, 0);
    wait_idle(20000);
    pb_grant_interval = 1;
    pb_grant_limit = 32;

    // beats out of order and interleaved
    set_scrambled();
    random_traffic(300, 0, 63, 6, 0, 0);
    wait_idle(30000);

    // short heads whose later beats come late
    pb_late_delay = 60;
    pb_first_delay_high = 3;
    for (int i = 0; i < 80; i++) begin
      void'(queue_command(command_word(2, i % 64, random_range(0, 56), 8), random_data()));
      void'(queue_command(command_word(0, i % 64, random_range(0, 64), 8), random_data()));
      void'(queue_commit(i % 64, random_percent(70) ? 64 : random_range(1, 64), random_range(0, 255), -1, -1, 2, 1'b0));
    end
    wait_idle(30000);

    // every staging slot waits for late beats, twice
    for (int round = 0; round < 2; round++) begin
      pb_late_delay = 200;
      for (int i = 0; i < 40; i++)
        void'(queue_commit(i, 64, random_range(0, 255), -1, -1, 0, 1'b0));
      progress_limit = 0;
      // bound pb_late_delay (200): no late beat is sent, nor any slot freed, before it; at the target's five cycles a commit 32 slots fill by about 160
      waited = 0;
      while (busy_tags() != 32 && waited < pb_late_delay) begin
        @(posedge core_clk);
        waited++;
      end
      if (busy_tags() != 32)
        fail($sformatf("%0d staging slots wait for late beats after %0d cycles, expected 32", busy_tags(), waited));
      else
        $display("round %0d: 32 staging slots wait for late beats after %0d cycles", round, waited);
      pb_late_delay = 0;
      wait_idle(3000);
      progress_limit = 3000;
    end
    random_traffic(200, 0, 63, 6, 0, 0);
    wait_idle(30000);
    check_registers();
  endtask

  // TEST: STATUS AFTER OPCODE 3 OF LENGTH 0
  // PRW interface (Commands): the length and range checks are not made for opcode 3, so every
  // opcode-3 command reads bad_opcode alone, whatever its length and offset, and counts once in
  // dropped. Each command is read on its own where the old intake set bad_length (length 0), and
  // lengths 1 to 511 in groups, since a stray bit would stay in the sticky status.
  task automatic test_opcode3_status();
    logic [15:0] value;
    int contexts [0:3];
    int offsets [0:4];
    int dropped;
    int length;
    set_realistic();
    out_ready_percent = 100;
    start_up();
    clear_registers();
    ring_read(2, value);
    if (value != 16'h0000)
      fail($sformatf("status %04h after writing 1f to it, expected 0000", value));
    contexts = '{0, 17, 42, 63};
    offsets = '{0, 5, 256, 300, 511};
    dropped = 0;
    for (int c = 0; c < 4; c++)
      for (int o = 0; o < 5; o++) begin
        void'(queue_command(command_word(3, contexts[c], offsets[o], 0), random_data()));
        wait_idle(500);
        dropped++;
        ring_read(2, value);
        $display("opcode 3, length 0, context %0d, offset %0d: status %04h", contexts[c], offsets[o], value);
        if (value != 16'h0001)
          fail($sformatf("status %04h after opcode 3 of length 0 at offset %0d (context %0d), expected 0001", value, offsets[o], contexts[c]));
        ring_read(5, value);
        if (int'(value) != dropped)
          fail($sformatf("dropped %0d after %0d opcode-3 commands of length 0, expected %0d", value, dropped, dropped));
        clear_status(5'h1F);
      end
    ring_read(4, value);
    if (int'(value) != dropped)
      fail($sformatf("commands %0d, expected %0d", value, dropped));

    // lengths 1 to 511 at offsets that fail the range checks of the real opcodes, and some that pass
    clear_registers();
    length = 1;
    for (int group = 0; group < 8; group++) begin
      for (int i = 0; i < 64 && length <= 511; i++) begin
        void'(queue_command(command_word(3, random_range(0, 63), random_percent(50) ? random_range(0, 511) : random_range(0, 256 - (length > 256 ? 256 : length)), length), random_data()));
        length++;
      end
      wait_idle(1000);
      ring_read(2, value);
      $display("opcode 3, lengths up to %0d: status %04h", length - 1, value);
      if (value != 16'h0001)
        fail($sformatf("status %04h after opcode 3 of lengths %0d to %0d, expected 0001", value, 64 * group + 1, length - 1));
      ring_read(5, value);
      if (int'(value) != length - 1)
        fail($sformatf("dropped %0d after opcode 3 of lengths 1 to %0d, expected %0d", value, length - 1, length - 1));
      clear_status(5'h1F);
    end

    // dropped commands take no slot: the contexts' heads leave unchanged
    for (int c = 0; c < 64; c++)
      void'(queue_commit(c, random_commit_length(), random_range(0, 255), -1, -1, 0, 1'b0));
    wait_idle(5000);
    check_registers();
  endtask

  // TEST: STATUS AFTER A DELETE OVER 256 BYTES
  // PRW interface (Commands): length over 256 for a delete sets bad_length, a delete ending past
  // byte 256 sets bad_range, and every condition that holds sets its bit: status 06, dropped once.
  task automatic test_long_delete_status();
    logic [15:0] value;
    int offsets [0:2];
    int lengths [0:2];
    int dropped;
    int context_number;
    set_realistic();
    out_ready_percent = 100;
    start_up();
    clear_registers();
    offsets = '{0, 100, 272};
    lengths = '{257, 300, 511};
    dropped = 0;
    context_number = 20;
    for (int o = 0; o < 3; o++)
      for (int l = 0; l < 3; l++) begin
        void'(queue_command(command_word(1, context_number, offsets[o], lengths[l]), random_data()));
        wait_idle(500);
        dropped++;
        ring_read(2, value);
        $display("delete of %0d bytes at offset %0d: status %04h", lengths[l], offsets[o], value);
        if (value != 16'h0006)
          fail($sformatf("status %04h after a delete of %0d bytes at offset %0d, expected 0006", value, lengths[l], offsets[o]));
        ring_read(5, value);
        if (int'(value) != dropped)
          fail($sformatf("dropped %0d after %0d deletes over 256 bytes, expected %0d", value, dropped, dropped));
        clear_status(5'h1F);
        // the command took no slot: the commit sends the original head
        void'(queue_commit(context_number, 256 + 20 * o + l, random_range(0, 255), -1, -1, 0, 1'b0));
        wait_idle(1000);
        context_number++;
      end
    ring_read(4, value);
    if (int'(value) != dropped)
      fail($sformatf("commands %0d, expected %0d", value, dropped));
    check_registers();
  endtask

  // TEST: THROUGHPUT WITH THE PACKET BUFFER THREE CYCLES AFTER EACH CREDIT
  // PRW interface (Timing): 200 Mpps on commits of four 8-byte inserts or overwrites whose plan has
  // nine segments, with the packet buffer sending a waiting beat three cycles after the return credit
  // that allows it. +pb_answer=N and +pb_latency=L change the credit answer and the beat readiness
  // (beat w of a request in cycle q ready from cycle q+L+w) for measurements.
  // A head of inserts alone is five output words, which leaves no slack at 200 Mpps, and a lost cycle
  // shows on some streams only. That variant therefore measures several streams, each from its own
  // reset and draws (+streams=N sets how many), and every stream must reach 200 Mpps.
  task automatic test_throughput(bit inserts_only);
    int answer;
    int latency;
    int streams;
    int commits;
    int start;
    int first;
    int index;
    int redraws;
    longint cycles;
    logic [63:0] first_state;
    real mpps;
    string kind;
    string name;
    kind = inserts_only ? "inserts only" : "random mix";
    answer = 3;
    latency = 2;
    streams = inserts_only ? 6 : 1;
    void'($value$plusargs("pb_answer=%d", answer));
    void'($value$plusargs("pb_latency=%d", latency));
    if (inserts_only)
      void'($value$plusargs("streams=%d", streams));
    set_realistic();
    pb_first_delay_low = latency - 1;
    pb_first_delay_high = latency - 1;
    pb_credit_answer = answer;
    pb_grant_interval = 1;
    pb_grant_limit = 32;
    out_ready_percent = 100;
    command_gap_percent = 0;
    commit_gap_percent = 0;
    commits = 3100;
    segments_expected = 9;
    first_state = random_state;

    for (int stream = 0; stream < streams; stream++) begin
      // A stream seeds its draws from the test's seed and its number, because the bench's random
      // numbers also follow the design's responses and carrying them over would give each design
      // other streams. Every stream gets the watchdog budget of a whole test.
      random_state = first_state ^ (64'(stream) * 64'hD6E8_FEB8_6659_FD93);
      cycle_limit = cycle + 100000;
      start_up();
      start = completed;
      redraws = 0;
      segments_unexpected = 0;

      // draws
      for (int i = 0; i < commits; i++) begin
        forever begin
          for (int j = 0; j < 4; j++) begin
            draw_opcode[j] = inserts_only || random_percent(50) ? 0 : 2;
            draw_offset[j] = random_range(1, 247);
            draw_length[j] = 8;
          end
          if (plan_segment_count(4, 256) == 9)
            break;
          redraws++;
        end
        // commands run up to three commits ahead of the commit port
        for (int j = 0; j < 4; j++) begin
          index = queue_command(command_word(draw_opcode[j], i % 64, draw_offset[j], 8), random_data());
          if (command_queue[command_queue.size() - 1].need_commits < i - 3)
            command_queue[command_queue.size() - 1].need_commits = i - 3;
          if (j == 0)
            first = index;
        end
        void'(queue_commit(i % 64, 256, random_range(0, 255), -1, first, 4, 1'b0));
      end
      wait_idle(20 * commits + 2000);

      // measurement
      mpps = throughput(start + 150, start + 2950);
      cycles = completion_cycle[(start + 2950) % 8192] - completion_cycle[(start + 150) % 8192];
      name = streams > 1 ? $sformatf("%s, stream %0d of %0d", kind, stream + 1, streams) : kind;
      $display("%s, packet buffer %0d cycles after each return credit, beat w ready from cycle q+%0d+w: %0d commits (%0d draws rejected), heads 150 to 2950 in %0d cycles, %.2f Mpps",
        name, answer, latency, commits, redraws, cycles, mpps);
      if (completed - start != commits)
        fail($sformatf("%s: %0d of %0d heads left", name, completed - start, commits));
      if (segments_unexpected > 0)
        fail($sformatf("%s: %0d commits planned with other than nine segments", name, segments_unexpected));
      if (mpps < 200.0)
        fail($sformatf("%s with the packet buffer %0d cycles after each credit runs at %.2f Mpps, below 200", name, answer, mpps));
      check_registers();
    end

    segments_expected = 0;
    pb_credit_answer = 1;
  endtask

  // TEST: BUSY CONTEXTS AND RACES
  task automatic test_races();
    logic [15:0] value;
    int count_before;
    set_realistic();
    out_ready_percent = 100;
    start_up();

    // commit in the cycle of the context's last command, which it includes
    count_before = same_cycle_commits;
    for (int i = 0; i < 20; i++) begin
      for (int j = 0; j < 4; j++)
        void'(queue_command(random_command(i, 0), random_data()));
      void'(queue_commit(i, random_commit_length(), random_range(0, 255), -1, -1, 4, 1'b1));
      wait_idle(500);
    end
    if (same_cycle_commits - count_before < 18)
      fail($sformatf("only %0d of 20 commits met their last command in one cycle", same_cycle_commits - count_before));

    // a command in the cycle after the commit goes to the next commit
    for (int i = 0; i < 20; i++) begin
      for (int j = 0; j < 3; j++)
        void'(queue_command(random_command(5, 0), random_data()));
      void'(queue_commit(5, random_commit_length(), random_range(0, 255), -1, -1, 3, 1'b0));
      void'(queue_command(random_command(5, 0), random_data()));
      void'(queue_command(random_command(6, 0), random_data()));
      void'(queue_commit(5, random_commit_length(), random_range(0, 255), -1, -1, 1, 1'b0));
      void'(queue_commit(6, random_commit_length(), random_range(0, 255), -1, -1, 1, 1'b0));
    end
    wait_idle(5000);

    // four commands held behind a busy context
    clear_registers();
    for (int j = 0; j < 8; j++)
      void'(queue_command(command_word(2, 7, 30 * j + 1, 1), random_data()));
    void'(queue_commit(7, 256, random_range(0, 255), -1, -1, 8, 1'b0));
    void'(queue_command(command_word(0, 7, 0, 4), random_data()));
    void'(queue_command(command_word(0, 8, 0, 4), random_data()));
    void'(queue_command(command_word(0, 9, 0, 4), random_data()));
    void'(queue_command(command_word(0, 10, 0, 4), random_data()));
    void'(queue_command(command_word(0, 11, 0, 4), random_data()));
    for (int c = 7; c <= 11; c++)
      void'(queue_commit(c, 100, random_range(0, 255), -1, -1, 1, 1'b0));
    wait_idle(3000);
    ring_read(9, value);
    if (value != 4)
      fail($sformatf("intake_peak %0d after commands waited behind a busy context, expected 4", value));
    check_registers();

    // commits back to back on one context, with and without commands
    for (int i = 0; i < 30; i++) begin
      if (random_percent(50))
        void'(queue_command(random_command(12, 0), random_data()));
      void'(queue_commit(12, random_commit_length(), random_range(0, 255), -1, -1, 0, 1'b0));
    end
    wait_idle(5000);

    // random traffic on few contexts
    for (int round = 0; round < 4; round++) begin
      random_traffic(150, 0, round, 9, 5, 50);
      wait_idle(20000);
    end
    check_registers();
  endtask

  // TEST: REGISTER RING
  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] echo;
    bit error_bit;
    bit answered;
    int count_before;
    int count_after;
    int addresses [0:7];
    set_realistic();
    out_ready_percent = 100;
    start_up();

    // reset values
    for (int address = 0; address <= 9; address++) begin
      ring_read(address, value);
      if (value != (address == 0 ? 16'h5052 : 16'h0000))
        fail($sformatf("register %02h reads %04h after reset", address, value));
    end
    $display("ring transaction: %0d ring cycles from request to response", ring_round_trip);

    // scratch and id
    for (int i = 0; i < 8; i++) begin
      value = i < 4 ? (i == 0 ? 16'hFFFF : i == 1 ? 16'h0000 : i == 2 ? 16'hA5A5 : 16'h5A5A) : 16'(random_word());
      ring_write(1, value);
      ring_read(1, echo);
      if (echo != value)
        fail($sformatf("scratch reads %04h after writing %04h", echo, value));
    end
    ring_access(1'b1, 0, 16'h1234, echo, error_bit, answered);
    ring_read(0, value);
    if (value != 16'h5052)
      fail($sformatf("id reads %04h after a write", value));

    // unmapped addresses
    addresses = '{8'h0A, 8'h0B, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hC3, 8'hFF};
    ring_write(1, 16'h6B2D);
    for (int i = 0; i < 8; i++) begin
      ring_access(1'b0, addresses[i], 16'(random_word()), value, error_bit, answered);
      ring_access(1'b1, addresses[i], 16'(random_word()), value, error_bit, answered);
    end
    for (int address = 0; address <= 9; address++) begin
      ring_read(address, value);
      if (value != (address == 0 ? 16'h5052 : address == 1 ? 16'h6B2D : 16'h0000))
        fail($sformatf("register %02h reads %04h after writes to unmapped addresses", address, value));
    end

    // flits for other nodes pass through
    ring_pass_traffic(60);
    ring_read(1, value);
    if (value != 16'h6B2D)
      fail("scratch changed by pass-through flits");
    for (int i = 0; i < 10; i++) begin
      ring_pass_traffic(random_range(1, 4));
      ring_read(random_range(0, 12), value);
    end

    // counters count, and a write clears them
    random_traffic(60, 0, 15, 9, 20, 0);
    wait_idle(10000);
    check_registers();
    for (int address = 3; address <= 9; address++) begin
      ring_write(address, 16'(random_word()));
      ring_read(address, value);
      if (value != 0)
        fail($sformatf("register %02h reads %04h after a write", address, value));
    end
    clear_mask = 16'h01F8;
    clear_status_bits = '0;
    clear_requests++;
    wait_cycles(2);
    clear_status(5'h05);
    ring_read(2, value);
    if (value != 16'(model_status))
      fail($sformatf("status %04h after clearing bits 0 and 2, expected %02h", value, model_status));
    clear_status(5'h1F);
    ring_read(2, value);
    if (value != 0)
      fail($sformatf("status %04h after clearing every bit", value));
    check_registers();

    // clear while events keep coming: the count is of events after the write
    for (int j = 0; j < 400; j++)
      void'(queue_command(command_word(3, j % 64, 0, 1), '0));
    wait_cycles(60);
    count_before = model_commands;
    ring_write(4, 16'h0000);
    count_after = model_commands;
    wait_idle(3000);
    ring_read(4, value);
    if (int'(value) > model_commands - count_before || int'(value) < model_commands - count_after)
      fail($sformatf("commands %0d after a clear among events, expected %0d to %0d", value, model_commands - count_after, model_commands - count_before));
    ring_read(2, value);
    if (value != 16'h0001)
      fail($sformatf("status %04h after opcode 3 commands", value));
    clear_registers();

    clear_registers();
    random_traffic(40, 0, 63, 4, 0, 0);
    wait_idle(5000);
    check_registers();
  endtask

  // TEST: CORE RESET
  task automatic core_reset_with_traffic();
    int since;
    logic [15:0] value;
    // commands and commits are offered before, during and after the reset
    random_traffic(150, 0, 63, 5, 5, 10);
    for (int j = 0; j < 60; j++)
      void'(queue_command(random_command(random_range(0, 63), 5), random_data()));
    wait_cycles(random_range(20, 300));
    pulse_core_reset(8.0 + real'(random_range(0, 20)));
    wait_cycles(3);
    wait_idle(30000);
    ring_read(4, value);
    if (int'(value) != commands_since_rise)
      fail($sformatf("commands counter %0d, the sender counted %0d since the reset", value, commands_since_rise));
    ring_read(3, value);
    if (int'(value) != commits_since_rise)
      fail($sformatf("commits counter %0d, the sender counted %0d since the reset", value, commits_since_rise));
    check_registers();
  endtask

  task automatic test_core_reset();
    logic [15:0] value;
    logic [15:0] echo;
    bit error_bit;
    bit answered;
    set_scrambled();
    out_ready_percent = 80;
    start_up();
    for (int round = 0; round < 6; round++) begin
      out_ready_percent = round % 2 == 0 ? 100 : 70;
      pb_skew = random_range(0, 10);
      core_reset_with_traffic();
    end

    // a core reset while the ring node holds a request
    for (int delay = 0; delay < 12; delay++) begin
      random_traffic(10, 0, 63, 2, 0, 0);
      wait_idle(3000);
      ring_write(1, 16'h3C3C);
      fork
        ring_access(1'b0, 4, 16'h0000, value, error_bit, answered);
        begin
          repeat (delay) @(posedge core_clk);
          pulse_core_reset(8.0 + real'(random_range(0, 4)));
        end
      join
      if (!answered)
        fail("read held across a core reset got no response");
      ring_read(1, echo);
      if (echo != 16'h0000)
        fail($sformatf("scratch %04h after a core reset", echo));
      fork
        ring_access(1'b1, 1, 16'h9669, echo, error_bit, answered);
        begin
          repeat (delay * 2) @(posedge core_clk);
          pulse_core_reset(8.0);
        end
      join
      if (!answered)
        fail("write held across a core reset got no response");
      ring_read(1, echo);
      if (echo != 16'h9669 && echo != 16'h0000)
        fail($sformatf("scratch %04h after a write across a core reset", echo));
      wait_idle(3000);
      check_registers();
    end
  endtask

  // TEST: RING RESET
  task automatic test_ring_reset();
    logic [15:0] value;
    logic [15:0] echo;
    logic [15:0] previous;
    bit error_bit;
    bit answered;
    int commands_before;
    set_realistic();
    out_ready_percent = 100;
    start_up();
    random_traffic(100, 0, 63, 5, 5, 0);
    ring_write(1, 16'h0000);
    previous = 16'h0000;

    // a ring reset in each cycle of a transaction
    for (int delay = 0; delay < 28; delay++) begin
      value = 16'(random_word());
      fork
        ring_access(1'b1, 1, value, echo, error_bit, answered);
        begin
          repeat (delay) @(posedge ring_clk);
          pulse_ring_reset(4.0 + real'(random_range(0, 3)));
        end
      join
      // the first request right after the reset
      while (!(ring_rst_n && ring_high_edges >= 1))
        @(negedge ring_clk);
      ring_read(1, echo);
      if (echo != value && echo != previous)
        fail($sformatf("ring reset %0d cycles into a write: scratch %04h, written %04h, before %04h", delay, echo, value, previous));
      if (answered && echo != value)
        fail($sformatf("write answered before a ring reset but scratch reads %04h", echo));
      previous = echo;
      // a read cut by the reset
      fork
        ring_access(1'b0, 3, 16'h0000, echo, error_bit, answered);
        begin
          repeat (delay) @(posedge ring_clk);
          pulse_ring_reset(4.0);
        end
      join
      wait_cycles(10);
    end

    // a ring reset while flits pass through
    for (int i = 0; i < 8; i++) begin
      fork
        ring_pass_traffic(20);
        begin
          repeat (random_range(2, 30)) @(posedge ring_clk);
          pulse_ring_reset(4.0 + real'(random_range(0, 4)));
        end
      join
      while (!(ring_rst_n && ring_high_edges >= 4))
        @(negedge ring_clk);
      ring_read(0, value);
      if (value != 16'h5052)
        fail("id not readable after a ring reset");
    end
    wait_idle(20000);
    commands_before = model_commands;
    check_registers();
    if (model_commands != commands_before)
      fail("core registers changed by ring resets");
  endtask

  // TEST: BOTH RESETS
  task automatic test_both_resets();
    logic [15:0] value;
    set_scrambled();
    out_ready_percent = 90;
    start_up();
    for (int round = 0; round < 6; round++) begin
      random_traffic(80, 0, 63, 6, 5, 10);
      for (int j = 0; j < 40; j++)
        void'(queue_command(random_command(random_range(0, 63), 5), random_data()));
      wait_cycles(random_range(30, 400));
      pb_skew = random_range(0, 10);
      fork
        pulse_core_reset(8.0);
        begin
          #(period_ns * real'(random_range(0, 3000)) / 1000.0);
          pulse_ring_reset(4.0);
        end
        ring_pass_traffic(random_range(0, 6));
      join
      // a ring request right after the ring reset
      while (!(ring_rst_n && ring_high_edges >= 1))
        @(negedge ring_clk);
      ring_read(0, value);
      if (value != 16'h5052)
        fail($sformatf("id reads %04h right after both resets", value));
      ring_read(1, value);
      if (value != 0)
        fail($sformatf("scratch reads %04h after both resets", value));
      wait_idle(30000);
      ring_read(4, value);
      if (int'(value) != commands_since_rise)
        fail($sformatf("commands counter %0d, the sender counted %0d since the reset", value, commands_since_rise));
      check_registers();
      ring_write(1, 16'(random_word()));
    end
  endtask

  // MAIN
  // +test= names one test, or several joined by "+", run one after another from a reset each. Every
  // test draws its random numbers from the run seed and its own name, as when it runs alone.
  string test_names [$];

  task automatic seed_random(string name);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(run_seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < name.len(); i++)
      random_state = random_state ^ (64'(name[i]) << (8 * (i % 8)));
    repeat (8)
      void'(random_word());
  endtask

  task automatic default_settings();
    pb_skew = 3;
    pb_grant_hold = 1'b0;
    pb_grant_interval = 1;
    pb_grant_budget = -1;
    pb_grant_limit = 32;
    pb_first_delay_low = 1;
    pb_first_delay_high = 2;
    pb_beat_gap = 0;
    pb_shuffle = 1'b0;
    pb_late_delay = 0;
    pb_fast = 1'b0;
    pb_junk = 1'b1;
    pb_credit_answer = 1;
    out_ready_percent = 100;
    out_hold_cycles = 0;
    command_gap_percent = 0;
    commit_gap_percent = 0;
    commit_hold = 1'b0;
    progress_limit = 3000;
    timing_checks = 1'b0;
    segments_expected = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "directed": test_directed();
      "random": test_random();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "credits": test_credits();
      "races": test_races();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "opcode3_status": test_opcode3_status();
      "long_delete_status": test_long_delete_status();
      "throughput_mix": test_throughput(1'b0);
      "throughput_inserts": test_throughput(1'b1);
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == "+") begin
        test_names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    seed_random(test_names[0]);
    ring_phase_ns = 0.1 + 0.5 * real'(random_range(0, 7)) + real'(random_range(0, 300)) / 1000.0;
    ring_id = 4'(random_range(0, 15));
    $display("test %s seed %0d period %.3f ns ring phase %.3f ns ring_id %0d", test_name, run_seed, period_ns, ring_phase_ns, ring_id);
    for (int k = 0; k < test_names.size(); k++) begin
      if (k > 0) begin
        if (command_queue.size() > 0 || commit_queue.size() > 0)
          fail($sformatf("%s left %0d commands and %0d commits queued", test_names[k - 1], command_queue.size(), commit_queue.size()));
        command_queue.delete();
        commit_queue.delete();
        default_settings();
        seed_random(test_names[k]);
        void'(random_word());
        void'(random_word());
        cycle_limit = cycle + 100000;
        $display("test %s", test_names[k]);
      end
      run_test(test_names[k]);
    end
    wait_cycles(20);
    $display("%0d commits checked, %0d case files commits, %0d words", completed, cases_checked, model_words_out);
    finish_run();
  end

endmodule
