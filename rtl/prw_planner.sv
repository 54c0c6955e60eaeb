// Segment planner that lists each commit's segments and issues them with their reads.
module prw_planner #(
  parameter int LANES = 2,
  parameter int DEPTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // SORTER FIRST STAGE
  input  logic                   first_valid,
  input  logic [5:0]             first_context,
  input  logic [19:0]            first_handle,
  input  logic [4:0]             first_slot,
  input  logic [8:0]             first_length,
  input  logic [7:0]             first_payload,

  // SORTER SECOND STAGE
  input  logic                   cut_valid,
  input  logic [8:0]             cut_length,
  input  logic [17:0][8:0]       cut_point,
  input  logic [16:0][17:0]      cut_next,
  input  logic [16:0]            cut_run,
  input  logic [16:0]            cut_cover,
  input  logic [16:0][2:0]       cut_cover_slot,
  input  logic [17:0]            cut_deleted_end,
  input  logic [16:0]            cut_deleted_start,
  input  logic [16:0][4:0]       cut_run_order,
  input  logic [16:0][3:0]       cut_run_order_ends,
  input  logic [7:0]             cut_insert,
  input  logic [7:0][4:0]        cut_insert_order,
  input  logic [7:0][3:0]        cut_insert_order_ends,
  input  logic [7:0][5:0]        cut_edit_length,
  input  logic [8:0]             cut_insert_bytes,
  input  logic [4:0]             cut_candidates,
  input  logic [3:0]             cut_candidates_ends,

  // STAGING
  input  logic [31:0][3:0]       staged,
  output logic [1:0]             stage_rd_en,
  output logic [1:0][5:0]        stage_rd_addr,
  output logic                   slot_release,
  output logic [4:0]             slot_release_slot,

  // PAYLOAD BANKS
  output logic [7:0]             pay_rd_en,
  output logic [7:0][5:0]        pay_rd_addr,

  // INTAKE
  output logic                   plan_retire,
  output logic                   ctx_release,
  output logic [5:0]             ctx_release_context,

  // OUTPUT FIFO
  output logic                   reserve_valid,
  output logic [3:0]             reserve_words,
  input  logic [7:0]             free_words,

  // LANES, ISSUE CYCLE
  output logic [1:0]             seg_valid,
  output logic [1:0]             seg_copy,
  output logic [1:0]             seg_odd,
  output logic [1:0][2:0]        seg_bank,
  output logic [1:0][5:0]        seg_shift,
  output logic [1:0][5:0]        seg_start,
  output logic [1:0][5:0]        seg_dest,
  output logic [1:0][6:0]        seg_length,
  output logic [1:0][5:0]        seg_word,

  // PACKER, ISSUE CYCLE
  output logic                   pack_valid,
  output logic [1:0]             pack_complete,
  output logic                   pack_end,
  output logic [6:0]             pack_bytes,
  output logic [19:0]            pack_handle
);

  localparam int ENTRIES = DEPTH;
  localparam int STARTS = 17;
  localparam int SLOTS = 8;
  localparam int CANDS = STARTS + SLOTS;

  typedef struct packed {
    logic       valid;
    logic       copy;
    logic [4:0] order;
    logic [1:0] extra;     // pieces after the first
    logic [7:0] source;    // head byte, or {slot, payload byte}
    logic [6:0] length;    // length of the last piece
    logic [1:0] last_word;
  } cand_t;

  // bytes of a candidate's last piece and the next candidate's first piece
  function automatic logic [7:0] pair_sum(input cand_t last, input cand_t next);
    pair_sum = {1'b0, last.length} + ((next.copy & (next.extra != '0)) ? 8'd64 : {1'b0, next.length});
  endfunction

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    next_entry = (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // RUN ENDS
  // A run ends at or before L, so its last byte fits in eight bits. The end point is selected as it
  // is, and the last byte offset and the size mod 64 each take one add behind the select.
  logic [17:0][1:0]        point_last_word;
  logic [STARTS-1:0][7:0]  run_end;
  logic [STARTS-1:0][1:0]  run_last_word;
  logic [STARTS-1:0][7:0]  run_last;
  logic [STARTS-1:0][5:0]  run_size;         // run length mod 64
  logic [STARTS-1:0]       copy_run;
  logic [STARTS-1:0][1:0]  run_extra;
  logic [SLOTS-1:0][4:0]   offset_low;

  always_comb begin
    for (int m = 0; m < 18; m++) begin
      point_last_word[m] = 2'((cut_point[m] - 9'd1) >> 6);
    end
    for (int k = 0; k < SLOTS; k++) begin
      offset_low[k] = cut_point[1+k][4:0];
    end
    for (int j = 0; j < STARTS; j++) begin
      run_end[j] = '0;
      run_last_word[j] = '0;
      for (int m = 0; m < 18; m++) begin
        run_end[j] = run_end[j] | ({8{cut_next[j][m]}} & cut_point[m][7:0]);
        run_last_word[j] = run_last_word[j] | ({2{cut_next[j][m]}} & point_last_word[m]);
      end
      run_last[j] = run_end[j] + ~cut_point[j][7:0];
      run_size[j] = run_end[j][5:0] - cut_point[j][5:0];
      copy_run[j] = cut_run[j] & ~cut_cover[j];
      run_extra[j] = copy_run[j] ? run_last[j][7:6] : 2'd0;
    end
  end

  // CANDIDATE TABLE
  // Runs take places 0 to 16 and inserts 17 to 24. A copy run holds all its 64-byte pieces.
  cand_t [CANDS-1:0]       build_cand;
  logic [7:0]              build_payload;

  always_comb begin
    build_payload = cut_insert;
    for (int j = 0; j < STARTS; j++) begin
      if (cut_run[j] & cut_cover[j]) begin
        build_payload[cut_cover_slot[j]] = 1'b1;
      end
    end
    for (int j = 0; j < STARTS; j++) begin
      build_cand[j].valid = cut_run[j];
      build_cand[j].copy = copy_run[j];
      build_cand[j].order = cut_run_order[j] + 5'(cut_run_order_ends[j]);
      build_cand[j].extra = run_extra[j];
      build_cand[j].length = {run_size[j] == '0, run_size[j]};
      if (copy_run[j]) begin
        build_cand[j].source = cut_point[j][7:0];
      end else begin
        build_cand[j].source = {cut_cover_slot[j], cut_point[j][4:0] - offset_low[cut_cover_slot[j]]};
      end
      build_cand[j].last_word = run_last_word[j];
    end
    for (int k = 0; k < SLOTS; k++) begin
      build_cand[STARTS+k].valid = cut_insert[k];
      build_cand[STARTS+k].copy = 1'b0;
      build_cand[STARTS+k].order = cut_insert_order[k] + 5'(cut_insert_order_ends[k]);
      build_cand[STARTS+k].extra = 2'd0;
      build_cand[STARTS+k].source = {3'(k), 5'd0};
      build_cand[STARTS+k].length = {1'b0, cut_edit_length[k]};
      build_cand[STARTS+k].last_word = 2'd0;
    end
  end

  // FIRST CANDIDATES
  // The first three candidates in order are kept apart, so that a new head starts from registers.
  cand_t [2:0]             build_first;
  logic [4:0]              build_count;
  logic                    build_open_fits;

  always_comb begin
    build_count = cut_candidates + 5'(cut_candidates_ends);
    for (int o = 0; o < 3; o++) begin
      build_first[o] = '0;
      for (int j = 0; j < CANDS; j++) begin
        if (build_cand[j].valid & (build_cand[j].order == 5'(o))) begin
          build_first[o] = build_first[o] | build_cand[j];
        end
      end
    end
    build_open_fits = (build_count >= 5'd2) & build_cand[0].valid & (build_cand[0].order == '0) &
                      (build_cand[0].extra == '0) & (build_cand[0].length != 7'd64);
  end

  // OUTPUT LENGTH
  // Deleted bytes telescope over the cut points. Each deleted stretch adds its end and takes away its
  // start, and all terms go into one sum. The sum is kept 63 above the output length, so that its top
  // bits count the words with no add behind it.
  logic [9:0]              length_up;        // output length + 63
  logic [5:0]              last_bytes;
  logic [3:0]              build_words;
  logic [6:0]              build_bytes;

  always_comb begin
    length_up = 10'd63 + (cut_deleted_end[17] ? 10'd0 : {1'b0, cut_length}) + {1'b0, cut_insert_bytes};
    for (int j = 0; j < STARTS; j++) begin
      length_up = length_up + (({10{cut_deleted_start[j]}} & {1'b0, cut_point[j]}) |
                               ({10{cut_deleted_end[j]}} & ~{1'b0, cut_point[j]})) + 10'(cut_deleted_end[j]);
    end
    // an empty head still sends one word of no bytes
    build_words = (length_up[9:6] == '0) ? 4'd1 : length_up[9:6];
    last_bytes = length_up[5:0] + 6'd1;
    build_bytes = {(&length_up[5:0]) & (length_up[9:6] != '0), last_bytes};
  end

  // COMMIT ENTRIES
  // The head pointer selects from every entry table, so it is kept in copies, one for each group
  // of loads. A single register needed 260 ps of buffers to reach its loads.
  logic [1:0]              head_q;
  (* keep *) logic [CANDS-1:0][1:0] head_table_q;  // plan table select, one for each candidate
  (* keep *) logic [6:0][1:0] head_copy_q;
  logic [1:0]              tail_q;
  logic [1:0]              build_entry_q;
  logic [ENTRIES-1:0]      entry_valid_q;
  logic [ENTRIES-1:0]      entry_built_q;
  logic [ENTRIES-1:0]      entry_released_q;
  logic [ENTRIES-1:0][7:0] entry_pending_q;
  logic [ENTRIES-1:0][1:0][1:0] entry_next_read_q;
  logic [ENTRIES-1:0][4:0] entry_slot_q;
  logic [ENTRIES-1:0][5:0] entry_context_q;
  logic [ENTRIES-1:0][19:0] entry_handle_q;
  logic [ENTRIES-1:0][2:0] entry_head_words_q;
  logic [ENTRIES-1:0][4:0] entry_count_q;
  logic [ENTRIES-1:0][3:0] entry_words_q;
  logic [ENTRIES-1:0][6:0] entry_bytes_q;
  cand_t [ENTRIES-1:0][CANDS-1:0] table_q;
  cand_t [ENTRIES-1:0][2:0] entry_first_q;
  logic [ENTRIES-1:0][1:0][7:0] entry_first_pair;
  logic [ENTRIES-1:0]      entry_open_fits_q;

  logic [ENTRIES-1:0][1:0] stage_age_entry;
  logic [ENTRIES-1:0][1:0] age_entry;

  always_comb begin
    logic [1:0] stage_entry;
    logic [1:0] entry;
    stage_entry = head_copy_q[0];
    entry = head_copy_q[6];
    for (int a = 0; a < ENTRIES; a++) begin
      stage_age_entry[a] = stage_entry;
      age_entry[a] = entry;
      stage_entry = next_entry(stage_entry);
      entry = next_entry(entry);
    end
  end

  // ISSUE STATE
  logic [4:0]              cand_q;
  logic [1:0]              piece_q;
  logic [9:0]              acc_q;
  logic [5:0]              word_base_q;
  logic                    reserved_q;
  logic [5:0]              backlog_q;        // words complete and not yet drained from the ring
  logic                    look_valid_q;
  cand_t [1:0]             look_q;           // candidates at cand_q and cand_q + 1
  logic [7:0]              look_pair_q;

  // HEAD TABLE
  cand_t [CANDS-1:0]       head_cand;
  logic                    head_ready;
  logic [4:0]              head_count;
  logic [3:0]              head_words;

  always_comb begin
    for (int j = 0; j < CANDS; j++) begin
      head_cand[j] = table_q[head_table_q[j]][j];
    end
    head_ready = entry_valid_q[head_copy_q[1]] & entry_built_q[head_copy_q[1]];
    head_count = entry_count_q[head_copy_q[1]];
    head_words = entry_words_q[head_copy_q[1]];
  end

  // NEXT COMMIT OPENING
  // Run 0 starts at byte 0, so it is the next commit's first segment unless an insert sits at offset 0.
  logic [1:0]              open_entry;
  cand_t                   open_cand;
  logic                    open_fits;

  always_comb begin
    open_entry = next_entry(head_copy_q[1]);
    open_cand = entry_first_q[open_entry][0];
    open_fits = entry_valid_q[open_entry] & entry_built_q[open_entry] & entry_open_fits_q[open_entry];
  end

  // SEGMENT SELECT
  // Port 0 reads the candidate at cand_q and port 1 the one after it. Lane 1 takes the next piece of
  // the first candidate, or the second candidate once the first is on its last piece.
  logic [1:0][4:0]         read_order;
  logic [1:0]              read_found;
  cand_t [1:0]             read_cand;
  cand_t [2:0]             head_first;
  cand_t [3:0]             window;
  cand_t [1:0]             ahead_cand;
  logic [7:0]              window_pair;
  logic                    last_piece;
  logic                    open_select;
  logic [1:0]              sel_found;
  logic [1:0]              sel_copy;
  logic [1:0][7:0]         sel_source;
  logic [1:0][6:0]         sel_length;
  logic [1:0][1:0]         sel_extra;
  logic [1:0][1:0]         sel_piece;
  logic [1:0][1:0]         sel_last_word;

  // The two candidates after the window only load the lookahead registers.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ahead_cand[p] = '0;
      for (int j = 0; j < CANDS; j++) begin
        if (head_cand[j].valid & (head_cand[j].order == cand_q + 5'(p + 2))) begin
          ahead_cand[p] = ahead_cand[p] | head_cand[j];
        end
      end
    end
  end

  always_comb begin
    read_order[0] = cand_q;
    read_order[1] = cand_q + 5'd1;
    head_first = entry_first_q[head_copy_q[2]];
    if (look_valid_q) begin
      window[0] = look_q[0];
      window[1] = look_q[1];
      window_pair = look_pair_q;
    end else begin
      window[0] = cand_q[0] ? head_first[1] : head_first[0];
      window[1] = cand_q[0] ? head_first[2] : head_first[1];
      window_pair = entry_first_pair[head_copy_q[2]][cand_q[0]];
    end
    window[2] = ahead_cand[0];
    window[3] = ahead_cand[1];
    // orders run from 0 to the count less one, so the last candidate is the one with no successor
    open_select = (LANES > 1) & window[0].valid & ~window[1].valid;
    read_cand[0] = window[0];
    read_found[0] = window[0].valid;
    read_cand[1] = open_select ? open_cand : window[1];
    read_found[1] = ~open_select & window[1].valid;
    last_piece = piece_q == read_cand[0].extra;
    sel_found[0] = read_found[0];
    sel_copy[0] = read_cand[0].copy;
    sel_source[0] = read_cand[0].source;
    sel_length[0] = read_cand[0].length;
    sel_extra[0] = read_cand[0].extra;
    sel_piece[0] = piece_q;
    sel_last_word[0] = read_cand[0].last_word;
    if (last_piece) begin
      sel_found[1] = read_found[1];
      sel_copy[1] = read_cand[1].copy;
      sel_source[1] = read_cand[1].source;
      sel_length[1] = read_cand[1].length;
      sel_extra[1] = read_cand[1].extra;
      sel_piece[1] = 2'd0;
      sel_last_word[1] = read_cand[1].last_word;
    end else begin
      sel_found[1] = read_found[0];
      sel_copy[1] = read_cand[0].copy;
      sel_source[1] = read_cand[0].source;
      sel_length[1] = read_cand[0].length;
      sel_extra[1] = read_cand[0].extra;
      sel_piece[1] = piece_q + 2'd1;
      sel_last_word[1] = read_cand[0].last_word;
    end
  end

  // WORDS AND BANKS STILL NEEDED
  // Candidates past the two read ones count whole. The two read ones count from the piece that
  // follows this cycle's issue.
  function automatic logic [3:0] word_span(input logic [2:0] low, input logic [1:0] high);
    for (int w = 0; w < 4; w++) begin
      word_span[w] = (3'(w) >= low) & (2'(w) <= high);
    end
  endfunction

  logic [3:0]              later_words;
  logic [7:0]              later_payload;
  logic [2:0][3:0]         first_words;
  logic [3:0]              second_words;
  logic [3:0]              second_words_after;
  logic [7:0]              first_payload_bank;
  logic [7:0]              second_payload_bank;

  always_comb begin
    later_words = '0;
    later_payload = '0;
    for (int j = 0; j < CANDS; j++) begin
      if (head_cand[j].valid & ({1'b0, head_cand[j].order} >= {1'b0, cand_q} + 6'd2)) begin
        if (head_cand[j].copy) begin
          later_words = later_words | word_span({1'b0, head_cand[j].source[7:6]}, head_cand[j].last_word);
        end else begin
          later_payload[head_cand[j].source[7:5]] = 1'b1;
        end
      end
    end
    for (int n = 0; n < 3; n++) begin
      first_words[n] = '0;
      if (read_found[0] & read_cand[0].copy & ({1'b0, piece_q} + 3'(n) <= {1'b0, read_cand[0].extra})) begin
        first_words[n] = word_span({1'b0, read_cand[0].source[7:6]} + {1'b0, piece_q} + 3'(n), read_cand[0].last_word);
      end
    end
    second_words = '0;
    second_words_after = '0;
    first_payload_bank = '0;
    second_payload_bank = '0;
    if (read_found[1] & read_cand[1].copy) begin
      second_words = word_span({1'b0, read_cand[1].source[7:6]}, read_cand[1].last_word);
      if (read_cand[1].extra != '0) begin
        second_words_after = word_span({1'b0, read_cand[1].source[7:6]} + 3'd1, read_cand[1].last_word);
      end
    end
    if (read_found[0] & ~read_cand[0].copy) begin
      first_payload_bank[read_cand[0].source[7:5]] = 1'b1;
    end
    if (read_found[1] & ~read_cand[1].copy) begin
      second_payload_bank[read_cand[1].source[7:5]] = 1'b1;
    end
  end

  // HELD WORDS
  logic [1:0]              bank_valid_q;
  logic [1:0][1:0]         bank_entry_q;
  logic [1:0][1:0]         bank_word_q;
  logic [7:0]              pay_valid_q;
  logic [7:0]              pay_recent_q;     // read last cycle, not at the macro output yet
  logic [7:0][1:0]         pay_entry_q;

  function automatic logic word_held(input logic [1:0] word, input logic [1:0] entry, input logic [1:0] valid,
                                     input logic [1:0][1:0] owner, input logic [1:0][1:0] held);
    word_held = valid[word[0]] & (owner[word[0]] == entry) & (held[word[0]] == word);
  endfunction

  // PAIR DECISION
  logic [1:0]              lane_null;
  logic [1:0][1:0]         lane_piece_word;
  logic [1:0][7:0]         lane_start;
  logic [1:0][6:0]         lane_length;
  logic [1:0][1:0]         lane_last_word;
  logic [1:0]              lane_held;
  logic [7:0]              fill_first;
  logic [7:0]              fill_second;
  logic [1:0][9:0]         lane_end;
  logic [1:0][1:0]         lane_cross;
  logic [6:0]              word_space;       // bytes left in the current word
  logic                    word_open;
  logic                    last_over;
  logic [1:0]              pair_over;
  logic [5:0]              current_word;
  logic [1:0]              lane_room;
  logic [5:0]              backlog_merge;
  logic [2:0]              backlog_fits;     // room for words crossed, 0 to 2
  logic [3:0]              head_word_held;
  logic [7:0]              head_payload_held;
  logic                    reserve_ok;
  logic                    has_second;
  logic                    issue_first;
  logic                    issue_second;
  logic                    open_pick;
  logic                    open_held;
  logic                    open_room;
  logic                    open_clear;
  logic                    open_ready;
  logic                    open_take;
  logic                    issue_open;
  logic [9:0]              second_dest;
  logic                    last_issue;
  logic [4:0]              cand_next;
  logic [1:0]              advance;
  logic [1:0]              piece_next;
  logic [9:0]              acc_next;
  logic [1:0]              complete_count;

  // The ring must have drained word X-4 by the merge cycle of a segment that touches word X. The
  // ring drains one word a cycle, so two more have left by then, and the room is counted from the
  // current word by how many word boundaries the pair crosses.
  assign backlog_merge = (backlog_q >= 6'd2) ? backlog_q - 6'd2 : 6'd0;
  assign backlog_fits[0] = backlog_q < 6'd6;
  assign backlog_fits[1] = backlog_q < 6'd5;
  assign backlog_fits[2] = backlog_q < 6'd4;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      head_word_held[w] = word_held(2'(w), head_copy_q[3], bank_valid_q, bank_entry_q, bank_word_q);
    end
    for (int k = 0; k < SLOTS; k++) begin
      head_payload_held[k] = pay_valid_q[k] & ~pay_recent_q[k] & (pay_entry_q[k] == head_copy_q[3]);
    end
  end

  // A reservation made last cycle is not in free_words yet, and it may also fill the FIFO's head
  // count, which free_words shows only as zero, so no commit reserves right behind another.
  assign reserve_ok = reserved_q | (~reserve_valid & (free_words >= {4'd0, head_words}));

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_null[l] = (l == 0) & (head_count == '0);
      lane_piece_word[l] = sel_source[l][7:6] + sel_piece[l];
      lane_start[l] = {lane_piece_word[l], sel_source[l][5:0]};
      if (lane_null[l]) begin
        lane_length[l] = '0;
      end else if (sel_copy[l] & (sel_piece[l] != sel_extra[l])) begin
        lane_length[l] = 7'd64;
      end else begin
        lane_length[l] = sel_length[l];
      end
      // a piece before the last is 64 bytes and its last byte needs no add
      if (sel_piece[l] == sel_extra[l]) begin
        lane_last_word[l] = sel_last_word[l];
      end else begin
        lane_last_word[l] = lane_piece_word[l] + 2'(sel_source[l][5:0] != '0);
      end
      if (lane_null[l]) begin
        lane_held[l] = 1'b1;
      end else if (sel_copy[l]) begin
        lane_held[l] = head_word_held[lane_piece_word[l]] & head_word_held[lane_last_word[l]];
      end else begin
        lane_held[l] = head_payload_held[sel_source[l][7:5]];
      end
    end
    fill_first = {2'd0, acc_q[5:0]} + {1'b0, lane_length[0]};
    fill_second = fill_first + {1'b0, lane_length[1]};
    lane_end[0] = {acc_q[9:6], 6'd0} + {2'd0, fill_first};
    lane_end[1] = {acc_q[9:6], 6'd0} + {2'd0, fill_second};
    // crossings compare lengths with the space left, so that no add sits ahead of the room test
    word_space = 7'd64 - {1'b0, acc_q[5:0]};
    word_open = acc_q[5:0] != '0;
    last_over = window[0].length > word_space;
    pair_over[0] = window_pair > {1'b0, word_space};
    pair_over[1] = window_pair > {1'b0, word_space} + 8'd64;
    if (window[0].copy & (piece_q != window[0].extra)) begin
      lane_cross[0] = {1'b0, word_open};
    end else begin
      lane_cross[0] = {1'b0, last_over & ~lane_null[0]};
    end
    if (last_piece) begin
      lane_cross[1] = 2'(pair_over[0]) + 2'(pair_over[1]);
    end else if (window[0].copy & (piece_q + 2'd1 != window[0].extra)) begin
      lane_cross[1] = 2'd1 + 2'(word_open);
    end else begin
      lane_cross[1] = 2'd1 + 2'(last_over);
    end
    for (int l = 0; l < 2; l++) begin
      lane_room[l] = backlog_fits[lane_cross[l]];
    end
  end

  assign has_second = (LANES > 1) & ~lane_null[0];
  assign issue_first = head_ready & reserve_ok & lane_held[0] & lane_room[0];
  assign issue_second = issue_first & has_second & sel_found[1] & lane_held[1] & lane_room[1];

  // NEXT COMMIT ON LANE 1
  // The opening segment starts the word after the last one and is shorter than a word, so it
  // completes no word of its own. Where the last segment spans two words, the opening segment
  // lands on a word of the same ring parity and must end at or before the last segment's offset.
  always_comb begin
    open_pick = last_piece & open_select;
    if (open_cand.copy) begin
      open_held = word_held(open_cand.source[7:6], open_entry, bank_valid_q, bank_entry_q, bank_word_q) &
                  word_held(open_cand.last_word, open_entry, bank_valid_q, bank_entry_q, bank_word_q);
    end else begin
      open_held = pay_valid_q[open_cand.source[7:5]] & ~pay_recent_q[open_cand.source[7:5]] &
                  (pay_entry_q[open_cand.source[7:5]] == open_entry);
    end
    open_room = (backlog_merge + 6'(head_words - acc_q[9:6])) < 6'd4;
    open_clear = (acc_q[9:6] == head_words - 4'd1) | ({1'b0, acc_q[5:0]} >= open_cand.length);
    open_ready = open_fits & open_held & open_room & open_clear & has_second & reserved_q & ~reserve_valid &
                 (free_words >= {4'd0, entry_words_q[open_entry]});
    second_dest = open_pick ? {head_words, 6'd0} : lane_end[0];
    current_word = word_base_q + 6'(acc_q[9:6]);
  end

  // In a last issue cycle open_take equals issue_open, and the retire updates use it because it
  // settles ahead of issue_first.
  assign open_take = open_pick & open_ready;
  assign issue_open = issue_first & open_take;

  always_comb begin
    if (issue_second) begin
      if (sel_piece[1] != sel_extra[1]) begin
        last_issue = 1'b0;
        cand_next = read_order[last_piece];
        advance = {1'b0, last_piece};
        piece_next = sel_piece[1] + 2'd1;
      end else begin
        last_issue = read_order[last_piece] + 5'd1 == head_count;
        cand_next = read_order[last_piece] + 5'd1;
        advance = {1'b0, last_piece} + 2'd1;
        piece_next = 2'd0;
      end
      acc_next = lane_end[1];
    end else if (issue_first) begin
      if (!last_piece) begin
        last_issue = 1'b0;
        cand_next = cand_q;
        advance = 2'd0;
        piece_next = piece_q + 2'd1;
      end else begin
        last_issue = lane_null[0] | (read_order[1] == head_count);
        cand_next = read_order[1];
        advance = 2'd1;
        piece_next = 2'd0;
      end
      acc_next = lane_end[0];
    end else begin
      last_issue = 1'b0;
      cand_next = cand_q;
      advance = 2'd0;
      piece_next = piece_q;
      acc_next = acc_q;
    end
    if (last_issue) begin
      complete_count = 2'(head_words - acc_q[9:6]);
    end else if (issue_second) begin
      complete_count = fill_second[7:6];
    end else if (issue_first) begin
      complete_count = fill_first[7:6];
    end else begin
      complete_count = 2'd0;
    end
  end

  // LANE OUTPUTS
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [5:0] dest;
      dest = (l == 0) ? acc_q[5:0] : second_dest[5:0];
      seg_valid[l] = (l == 0) ? issue_first : (issue_second | issue_open);
      seg_copy[l] = sel_copy[l] & ~lane_null[l];
      seg_odd[l] = lane_start[l][6];
      seg_bank[l] = sel_source[l][7:5];
      seg_start[l] = sel_copy[l] ? lane_start[l][5:0] : {1'b0, sel_source[l][4:0]};
      seg_dest[l] = dest;
      seg_shift[l] = seg_start[l] - seg_dest[l];
      seg_length[l] = lane_length[l];
    end
    seg_word[0] = current_word;
    seg_word[1] = open_pick ? word_base_q + 6'(head_words) : current_word + 6'(fill_first[6]);

    // Lane 1's payload bank leaves out the piece and opening decisions, since its select drives 1,024
    // mux bits. A payload segment is never a middle piece, so on lane 1 it is window[1] when that is
    // valid and the next commit's opening segment when it is not. For a copy the bank is unused.
    seg_bank[1] = window[1].valid ? window[1].source[7:5] : open_cand.source[7:5];
  end

  assign pack_valid = issue_first;
  assign pack_complete = complete_count;
  assign pack_end = last_issue;
  assign pack_bytes = entry_bytes_q[head_copy_q[5]];
  assign pack_handle = entry_handle_q[head_copy_q[5]];

  // STILL NEEDED AFTER THIS CYCLE
  // Each outcome of the pair decision gets its own set, and the decision picks one at the read
  // enables, so that it arrives last.
  logic [2:0][3:0]         need_words_case;  // nothing, lane 0 only, both lanes
  logic [2:0][7:0]         need_payload_case;
  logic [1:0]              issue_case;

  always_comb begin
    need_words_case[0] = later_words | second_words | first_words[0];
    need_payload_case[0] = later_payload | second_payload_bank | first_payload_bank;
    need_words_case[1] = later_words | second_words | first_words[1];
    need_payload_case[1] = later_payload | second_payload_bank;
    if (last_piece) begin
      need_words_case[2] = later_words | second_words_after | first_words[1];
      need_payload_case[2] = later_payload;
    end else begin
      need_words_case[2] = later_words | second_words | first_words[2];
      need_payload_case[2] = later_payload | second_payload_bank;
    end
    if (!head_ready) begin
      need_words_case[0] = '1;
      need_payload_case[0] = '1;
    end
    if (issue_second) begin
      issue_case = 2'd2;
    end else if (issue_first) begin
      issue_case = 2'd1;
    end else begin
      issue_case = 2'd0;
    end
  end

  // STAGING READS
  // A bank is read for the oldest commit that still has a word there, once the word is staged and the
  // word the bank holds has no later user (a read now changes the output only in two cycles).
  // Each entry's next word and its staged bit are formed from that entry's own registers, and the
  // age order picks among the entries after that. Selecting the entry first put the head pointer,
  // the slot select and the 128-way staged select in one chain of about 28 gates.
  logic [1:0][ENTRIES-1:0] stage_want;
  logic [1:0][ENTRIES-1:0] stage_word_ready;
  logic [1:0][ENTRIES-1:0][1:0] stage_entry_word;
  logic [1:0][ENTRIES-1:0] stage_pick;       // oldest entry that wants the bank, one-hot
  logic [1:0]              stage_target;
  logic [1:0]              stage_target_ready;
  logic [1:0][1:0]         stage_target_entry;
  logic [1:0][1:0]         stage_target_word;
  logic [1:0]              stage_bank_free;
  logic [1:0][2:0]         stage_case_free;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic [2:0] word;
        word = 3'(b) + {entry_next_read_q[e][b], 1'b0};
        stage_want[b][e] = entry_valid_q[e] & (word < entry_head_words_q[e]);
        stage_entry_word[b][e] = word[1:0];
        stage_word_ready[b][e] = staged[entry_slot_q[e]][word[1:0]];
      end

      stage_pick[b] = '0;
      for (int a = ENTRIES - 1; a >= 0; a--) begin
        if (stage_want[b][stage_age_entry[a]]) begin
          stage_pick[b] = '0;
          stage_pick[b][stage_age_entry[a]] = 1'b1;
        end
      end

      stage_target[b] = |stage_pick[b];
      stage_target_ready[b] = |(stage_pick[b] & stage_word_ready[b]);
      stage_target_entry[b] = '0;
      stage_target_word[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (stage_pick[b][e]) begin
          stage_target_entry[b] = stage_target_entry[b] | 2'(e);
          stage_target_word[b] = stage_target_word[b] | stage_entry_word[b][e];
        end
      end

      for (int c = 0; c < 3; c++) begin
        stage_case_free[b][c] = ~bank_valid_q[b] | ((bank_entry_q[b] == head_copy_q[4]) & ~need_words_case[c][bank_word_q[b]]);
      end
      stage_bank_free[b] = stage_case_free[b][issue_case];
      stage_rd_en[b] = stage_target_ready[b] & stage_bank_free[b];
      stage_rd_addr[b] = {entry_slot_q[stage_target_entry[b]], stage_target_word[b][1]};
    end
  end

  // PAYLOAD READS
  logic [7:0]              pay_target;
  logic [7:0][1:0]         pay_target_entry;
  logic [7:0][2:0]         pay_case_free;

  // A commit's own reads go out in the cycle of first_valid, before its entry is written, so
  // that its payload words are held two cycles ahead of its first pair. Older entries go first.
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      pay_target[k] = first_valid & first_payload[k];
      pay_target_entry[k] = tail_q;
      for (int a = ENTRIES - 1; a >= 0; a--) begin
        if (entry_valid_q[age_entry[a]] & entry_pending_q[age_entry[a]][k]) begin
          pay_target[k] = 1'b1;
          pay_target_entry[k] = age_entry[a];
        end
      end
      for (int c = 0; c < 3; c++) begin
        pay_case_free[k][c] = ~pay_valid_q[k] | ((pay_entry_q[k] == head_copy_q[4]) & ~need_payload_case[c][k]);
      end
      pay_rd_en[k] = pay_target[k] & pay_case_free[k][issue_case];
      if (first_valid & (pay_target_entry[k] == tail_q)) begin
        pay_rd_addr[k] = first_context;
      end else begin
        pay_rd_addr[k] = entry_context_q[pay_target_entry[k]];
      end
    end
  end

  // CONTEXT RELEASE
  logic                    release_found;
  logic [1:0]              release_entry;

  always_comb begin
    release_found = 1'b0;
    release_entry = '0;
    for (int a = ENTRIES - 1; a >= 0; a--) begin
      if (entry_valid_q[age_entry[a]] & ~entry_released_q[age_entry[a]] & (entry_pending_q[age_entry[a]] == '0)) begin
        release_found = 1'b1;
        release_entry = age_entry[a];
      end
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      head_table_q <= '0;
      head_copy_q <= '0;
      tail_q <= '0;
      build_entry_q <= '0;
      entry_valid_q <= '0;
      entry_built_q <= '0;
      entry_released_q <= '0;
      entry_pending_q <= '0;
      entry_next_read_q <= '0;
      bank_valid_q <= '0;
      pay_valid_q <= '0;
      pay_recent_q <= '0;
      cand_q <= '0;
      piece_q <= '0;
      acc_q <= '0;
      word_base_q <= '0;
      reserved_q <= 1'b0;
      backlog_q <= '0;
      look_valid_q <= 1'b0;
      reserve_valid <= 1'b0;
      plan_retire <= 1'b0;
      slot_release <= 1'b0;
      ctx_release <= 1'b0;
    end else begin
      // allocation in cycle 3
      if (first_valid) begin
        entry_valid_q[tail_q] <= 1'b1;
        entry_built_q[tail_q] <= 1'b0;
        entry_released_q[tail_q] <= 1'b0;
        entry_pending_q[tail_q] <= first_payload;
        entry_next_read_q[tail_q] <= '0;
        build_entry_q <= tail_q;
        tail_q <= next_entry(tail_q);
      end

      // plan built in cycle 4
      if (cut_valid) begin
        entry_built_q[build_entry_q] <= 1'b1;
      end

      // reads
      for (int b = 0; b < 2; b++) begin
        if (stage_rd_en[b]) begin
          bank_valid_q[b] <= 1'b1;
          bank_entry_q[b] <= stage_target_entry[b];
          bank_word_q[b] <= stage_target_word[b];
        end
        for (int e = 0; e < ENTRIES; e++) begin
          if (stage_rd_en[b] & stage_pick[b][e]) begin
            entry_next_read_q[e][b] <= entry_next_read_q[e][b] + 2'd1;
          end
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if ((pay_rd_en[k] & (pay_target_entry[k] == 2'(e))) | (cut_valid & (build_entry_q == 2'(e)) & ~build_payload[k])) begin
            entry_pending_q[e][k] <= 1'b0;
          end
        end
      end
      pay_recent_q <= pay_rd_en;
      for (int k = 0; k < SLOTS; k++) begin
        if (pay_rd_en[k]) begin
          pay_valid_q[k] <= 1'b1;
          pay_entry_q[k] <= pay_target_entry[k];
        end
      end

      // context release
      ctx_release <= release_found;
      if (release_found) begin
        entry_released_q[release_entry] <= 1'b1;
        ctx_release_context <= entry_context_q[release_entry];
      end

      // issue
      cand_q <= cand_next;
      piece_q <= piece_next;
      acc_q <= acc_next;
      backlog_q <= backlog_q + (issue_first ? 6'(complete_count) : 6'd0) - 6'(backlog_q != '0);
      look_valid_q <= head_ready & ~last_issue;
      reserve_valid <= (issue_first & ~reserved_q) | issue_open;
      reserve_words <= reserved_q ? entry_words_q[open_entry] : head_words;
      reserved_q <= ((reserved_q | issue_first) & ~last_issue) | issue_open;

      // retire
      plan_retire <= last_issue;
      slot_release <= last_issue;
      slot_release_slot <= entry_slot_q[head_q];
      if (last_issue) begin
        entry_valid_q[head_q] <= 1'b0;
        head_q <= next_entry(head_q);
        for (int j = 0; j < CANDS; j++) begin
          head_table_q[j] <= next_entry(head_table_q[j]);
        end
        for (int c = 0; c < 7; c++) begin
          head_copy_q[c] <= next_entry(head_copy_q[c]);
        end
        cand_q <= 5'(open_take);
        piece_q <= '0;
        acc_q <= open_take ? 10'(open_cand.length) : 10'd0;
        word_base_q <= word_base_q + 6'(head_words);
        // a word still held for the retiring commit must not look held to the next user of its entry
        for (int b = 0; b < 2; b++) begin
          if ((stage_rd_en[b] ? stage_target_entry[b] : bank_entry_q[b]) == head_copy_q[5]) begin
            bank_valid_q[b] <= 1'b0;
          end
        end
        for (int k = 0; k < SLOTS; k++) begin
          if ((pay_rd_en[k] ? pay_target_entry[k] : pay_entry_q[k]) == head_copy_q[5]) begin
            pay_valid_q[k] <= 1'b0;
          end
        end
      end
    end
  end

  // LOOKAHEAD
  always_ff @(posedge clk) begin
    case (advance)
      2'd0: begin
        look_q <= window[1:0];
        look_pair_q <= window_pair;
      end
      2'd1: begin
        look_q <= window[2:1];
        look_pair_q <= pair_sum(window[1], window[2]);
      end
      default: begin
        look_q <= window[3:2];
        look_pair_q <= pair_sum(window[2], window[3]);
      end
    endcase
  end

  // ENTRY DATA
  always_ff @(posedge clk) begin
    if (first_valid) begin
      entry_slot_q[tail_q] <= first_slot;
      entry_context_q[tail_q] <= first_context;
      entry_handle_q[tail_q] <= first_handle;
      entry_head_words_q[tail_q] <= 3'(({1'b0, first_length} + 10'd63) >> 6);
    end
  end

  // PLAN TABLES
  for (genvar e = 0; e < ENTRIES; e++) begin : g_table
    logic                   table_gclk;
    cand_t [CANDS-1:0]      plan_q;
    logic [4:0]             count_q;
    logic [3:0]             words_q;
    logic [6:0]             bytes_q;
    cand_t [2:0]            first_q;
    logic                   open_fits_q;

    prw_clock_gate u_gate (
      .clk     (clk),
      .enable  (cut_valid & (build_entry_q == 2'(e))),
      .scan_en (scan_en),
      .gclk    (table_gclk)
    );

    always_ff @(posedge table_gclk) begin
      plan_q <= build_cand;
      count_q <= build_count;
      words_q <= build_words;
      bytes_q <= build_bytes;
      first_q <= build_first;
      open_fits_q <= build_open_fits;
    end

    assign table_q[e] = plan_q;
    assign entry_count_q[e] = count_q;
    assign entry_words_q[e] = words_q;
    assign entry_bytes_q[e] = bytes_q;
    assign entry_first_q[e] = first_q;
    assign entry_first_pair[e][0] = pair_sum(first_q[0], first_q[1]);
    assign entry_first_pair[e][1] = pair_sum(first_q[1], first_q[2]);
    assign entry_open_fits_q[e] = open_fits_q;
  end

  // CHECKS
  logic [1:0][1:0] check_low;
  logic [1:0][1:0] check_high;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      check_low[l] = lane_start[l][7:6];
      check_high[l] = lane_last_word[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // where the two copies of a pair share a staging bank they read the same word
      if (issue_second & seg_copy[0] & seg_copy[1]) begin
        for (int a = 0; a < 2; a++) begin
          for (int c = 0; c < 2; c++) begin
            if ((a == 0 ? check_low[0][0] : check_high[0][0]) == (c == 0 ? check_low[1][0] : check_high[1][0])) begin
              assert ((a == 0 ? check_low[0] : check_high[0]) == (c == 0 ? check_low[1] : check_high[1]));
            end
          end
        end
      end
      if (first_valid) begin
        assert (!entry_valid_q[tail_q] || (last_issue && head_q == tail_q));
      end
      // the short bank select of lane 1 matches its segment
      if (seg_valid[1] & ~seg_copy[1]) begin
        assert (seg_bank[1] == sel_source[1][7:5]);
      end
      for (int j = 0; j < CANDS; j++) begin
        assert (head_table_q[j] == head_q);
      end
      for (int c = 0; c < 7; c++) begin
        assert (head_copy_q[c] == head_q);
      end
    end
  end

endmodule
