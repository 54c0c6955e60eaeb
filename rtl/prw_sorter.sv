// Commit sorter that checks the edits against the head length and orders the cut points.
module prw_sorter (
  input  logic                   clk,
  input  logic                   rst_n,

  // INTAKE, CYCLE 2
  input  logic                   sort_valid,
  input  logic [5:0]             sort_context,
  input  logic [19:0]            sort_handle,
  input  logic [8:0]             sort_length,
  input  logic [3:0]             sort_count,
  input  logic [4:0]             sort_slot,
  input  logic [7:0][27:0]       edit_word,

  // FIRST STAGE, CYCLE 3
  output logic                   first_valid,
  output logic [5:0]             first_context,
  output logic [19:0]            first_handle,
  output logic [4:0]             first_slot,
  output logic [8:0]             first_length,
  output logic [7:0]             first_payload,

  // SECOND STAGE, CYCLE 4
  output logic                   cut_valid,
  output logic [8:0]             cut_length,
  output logic [17:0][8:0]       cut_point,
  output logic [17:0][17:0]      cut_less,
  output logic [17:0]            cut_first,
  output logic [17:0]            cut_break,
  output logic [17:0][4:0]       cut_rank,
  output logic [16:0]            cut_run,
  output logic [16:0]            cut_cover,
  output logic [16:0][2:0]       cut_cover_slot,
  output logic [17:0]            cut_deleted,
  output logic [17:0]            cut_deleted_before,
  output logic [16:0][4:0]       cut_run_order,
  output logic [7:0]             cut_insert,
  output logic [7:0][4:0]        cut_insert_order,
  output logic [7:0][5:0]        cut_edit_length,
  output logic [8:0]             cut_insert_bytes,
  output logic [4:0]             cut_candidates,

  // EVENTS
  output logic                   ev_past_head,
  output logic [3:0]             ev_past_head_count
);

  // Points 0 to 16 can start an elementary interval (0, the offsets, the ends). Point 17 is L.
  localparam int POINTS = 18;
  localparam int STARTS = 17;
  localparam int SLOTS = 8;

  localparam logic [1:0] OP_INSERT = 2'd0;
  localparam logic [1:0] OP_DELETE = 2'd1;

  // EDIT DECODE
  logic [8:0]              head_length;
  logic [SLOTS-1:0][1:0]   opcode;
  logic [SLOTS-1:0][8:0]   offset;
  logic [SLOTS-1:0][8:0]   edit_length;
  logic [SLOTS-1:0][9:0]   edit_end;
  logic [SLOTS-1:0]        listed;
  logic [SLOTS-1:0]        fits;
  logic [SLOTS-1:0]        kept;
  logic [SLOTS-1:0]        past_head;
  logic [3:0]              past_head_count;
  logic [POINTS-1:0][8:0]  point;
  logic [POINTS-1:0]       active;

  assign head_length = sort_length[8] ? 9'd256 : sort_length;

  always_comb begin
    past_head_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      opcode[k] = edit_word[k][1:0];
      offset[k] = edit_word[k][10:2];
      edit_length[k] = edit_word[k][19:11];
      edit_end[k] = {1'b0, offset[k]} + {1'b0, edit_length[k]};
      listed[k] = 4'(k) < sort_count;
      if (opcode[k] == OP_INSERT) begin
        fits[k] = offset[k] <= head_length;
      end else begin
        fits[k] = edit_end[k] <= {1'b0, head_length};
      end
      kept[k] = listed[k] & fits[k];
      past_head[k] = listed[k] & ~fits[k];
      past_head_count = past_head_count + 4'(past_head[k]);
    end
  end

  always_comb begin
    point[0] = '0;
    active[0] = head_length != '0;
    for (int k = 0; k < SLOTS; k++) begin
      point[1+k] = offset[k];
      active[1+k] = kept[k] & (offset[k] < head_length);
      if (opcode[k] == OP_INSERT) begin
        point[9+k] = offset[k];
        active[9+k] = 1'b0;
      end else begin
        point[9+k] = edit_end[k][8:0];
        active[9+k] = kept[k] & (edit_end[k][8:0] < head_length);
      end
    end
    point[17] = head_length;
    active[17] = 1'b0;
  end

  // KEY COMPARE
  logic [POINTS-1:0][POINTS-1:0] less;

  // One magnitude compare per pair, the reverse order comes from it and an equality test.
  always_comb begin
    for (int i = 0; i < POINTS; i++) begin
      less[i][i] = 1'b0;
      for (int j = i + 1; j < POINTS; j++) begin
        less[i][j] = point[i] < point[j];
        less[j][i] = ~less[i][j] & (point[i] != point[j]);
      end
    end
  end

  // FIRST STAGE REGISTERS
  logic                          a_valid;
  logic [8:0]                    a_length;
  logic [SLOTS-1:0][1:0]         a_opcode;
  logic [SLOTS-1:0][5:0]         a_edit_length;
  logic [SLOTS-1:0]              a_kept;
  logic [POINTS-1:0][8:0]        a_point;
  logic [POINTS-1:0]             a_active;
  logic [POINTS-1:0][POINTS-1:0] a_less;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      ev_past_head <= 1'b0;
      ev_past_head_count <= '0;
    end else begin
      a_valid <= sort_valid;
      ev_past_head <= sort_valid & (|past_head);
      ev_past_head_count <= sort_valid ? past_head_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sort_valid) begin
      first_context <= sort_context;
      first_handle <= sort_handle;
      first_slot <= sort_slot;
      a_length <= head_length;
      a_point <= point;
      a_active <= active;
      a_less <= less;
      for (int k = 0; k < SLOTS; k++) begin
        a_opcode[k] <= opcode[k];
        a_edit_length[k] <= edit_length[k][5:0];
        a_kept[k] <= kept[k];
        first_payload[k] <= kept[k] & (opcode[k] != OP_DELETE);
      end
    end
  end

  assign first_valid = a_valid;
  assign first_length = a_length;

  // DECISIONS
  // A point decides by the latest covering delete or overwrite, and the byte before it gives the left decision.
  logic [SLOTS-1:0]              range_edit;
  logic [SLOTS-1:0]              insert_edit;
  logic [POINTS-1:0]             equal_before;
  logic [POINTS-1:0]             first;
  logic [POINTS-1:0]             insert_here;
  logic [POINTS-1:0]             covered;
  logic [POINTS-1:0][2:0]        cover_slot;
  logic [POINTS-1:0]             cover_delete;
  logic [POINTS-1:0]             left_cover;
  logic [POINTS-1:0][2:0]        left_slot;
  logic [POINTS-1:0]             left_delete;
  logic [POINTS-1:0]             merged;
  logic [POINTS-1:0]             break_point;
  logic [STARTS-1:0]             run;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      range_edit[k] = a_kept[k] & (a_opcode[k] != OP_INSERT);
      insert_edit[k] = a_kept[k] & (a_opcode[k] == OP_INSERT);
    end
    for (int j = 0; j < POINTS; j++) begin
      equal_before[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        if (a_active[i] & ~a_less[i][j] & ~a_less[j][i]) begin
          equal_before[j] = 1'b1;
        end
      end
      first[j] = a_active[j] & ~equal_before[j];
      insert_here[j] = 1'b0;
      covered[j] = 1'b0;
      cover_slot[j] = '0;
      cover_delete[j] = 1'b0;
      left_cover[j] = 1'b0;
      left_slot[j] = '0;
      left_delete[j] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (insert_edit[k] & ~a_less[1+k][j] & ~a_less[j][1+k]) begin
          insert_here[j] = 1'b1;
        end
        if (range_edit[k] & ~a_less[j][1+k] & a_less[j][9+k]) begin
          covered[j] = 1'b1;
          cover_slot[j] = 3'(k);
          cover_delete[j] = a_opcode[k] == OP_DELETE;
        end
        if (range_edit[k] & a_less[1+k][j] & ~a_less[9+k][j]) begin
          left_cover[j] = 1'b1;
          left_slot[j] = 3'(k);
          left_delete[j] = a_opcode[k] == OP_DELETE;
        end
      end
      merged[j] = (a_point[j] != '0) & ~insert_here[j] & (covered[j] == left_cover[j]) & (~covered[j] | (cover_slot[j] == left_slot[j]));
      break_point[j] = first[j] & ~merged[j];
    end
    break_point[17] = 1'b1;
    for (int j = 0; j < STARTS; j++) begin
      run[j] = break_point[j] & ~(covered[j] & cover_delete[j]);
    end
  end

  // ORDER COUNTS
  function automatic logic [4:0] count_ones(input logic [31:0] bits);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0]  quads;
    logic [3:0][3:0]  octets;
    logic [1:0][4:0]  halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    count_ones = halves[0] + halves[1];
  endfunction

  // Candidates sort by {offset, insert first, slot}, so each one's place is a count of those ahead of it.
  logic [POINTS-1:0][4:0]        rank;
  logic [STARTS-1:0][4:0]        run_order;
  logic [SLOTS-1:0][4:0]         insert_order;
  logic [8:0]                    insert_bytes;
  logic [4:0]                    candidates;

  logic [POINTS-1:0][31:0]       rank_bits;
  logic [STARTS-1:0][31:0]       run_bits;
  logic [SLOTS-1:0][31:0]        insert_bits;

  always_comb begin
    for (int j = 0; j < POINTS; j++) begin
      rank_bits[j] = '0;
      for (int m = 0; m < POINTS; m++) begin
        rank_bits[j][m] = break_point[m] & a_less[m][j];
      end
      rank[j] = count_ones(rank_bits[j]);
    end
    for (int j = 0; j < STARTS; j++) begin
      run_bits[j] = '0;
      for (int m = 0; m < STARTS; m++) begin
        run_bits[j][m] = run[m] & a_less[m][j];
      end
      for (int k = 0; k < SLOTS; k++) begin
        run_bits[j][STARTS+k] = insert_edit[k] & ~a_less[j][1+k];
      end
      run_order[j] = count_ones(run_bits[j]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      insert_bits[k] = '0;
      for (int m = 0; m < STARTS; m++) begin
        insert_bits[k][m] = run[m] & a_less[m][1+k];
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (i < k) begin
          insert_bits[k][STARTS+i] = insert_edit[i] & ~a_less[1+k][1+i];
        end else begin
          insert_bits[k][STARTS+i] = insert_edit[i] & a_less[1+i][1+k];
        end
      end
      insert_order[k] = count_ones(insert_bits[k]);
    end
    insert_bytes = '0;
    candidates = '0;
    for (int k = 0; k < SLOTS; k++) begin
      insert_bytes = insert_bytes + (insert_edit[k] ? 9'(a_edit_length[k]) : 9'd0);
      candidates = candidates + 5'(insert_edit[k]);
    end
    for (int j = 0; j < STARTS; j++) begin
      candidates = candidates + 5'(run[j]);
    end
  end

  // SECOND STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      cut_length <= a_length;
      cut_point <= a_point;
      cut_less <= a_less;
      cut_first <= first;
      cut_break <= break_point;
      cut_rank <= rank;
      cut_run <= run;
      cut_run_order <= run_order;
      cut_insert <= insert_edit;
      cut_insert_order <= insert_order;
      cut_edit_length <= a_edit_length;
      cut_insert_bytes <= insert_bytes;
      cut_candidates <= candidates;
      for (int j = 0; j < STARTS; j++) begin
        cut_cover[j] <= covered[j] & ~cover_delete[j];
        cut_cover_slot[j] <= cover_slot[j];
      end
      for (int j = 0; j < POINTS; j++) begin
        cut_deleted[j] <= covered[j] & cover_delete[j];
        cut_deleted_before[j] <= left_cover[j] & left_delete[j];
      end
    end
  end

endmodule
