// Command and commit intake with slot counts, edit-list writes and the commit read.
module prw_cmd_intake (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // COMMAND AND COMMIT PORTS
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [31:0]           cmd_header,
  input  logic [255:0]          cmd_data,
  input  logic                  commit_valid,
  output logic                  commit_ready,
  input  logic [5:0]            commit_context,
  input  logic [19:0]           commit_handle,
  input  logic [8:0]            commit_length,

  // EDIT-LIST BANKS
  output logic [7:0]            edit_rd_en,
  output logic [5:0]            edit_rd_addr,
  output logic [7:0]            edit_wr_en,
  output logic [7:0][5:0]       edit_wr_addr,
  output logic [7:0][27:0]      edit_wr_data,
  input  logic [7:0]            edit_wr_done,

  // PAYLOAD BANKS
  output logic [7:0]            pay_wr_en,
  output logic [7:0][5:0]       pay_wr_addr,
  output logic [7:0][255:0]     pay_wr_data,
  input  logic [7:0]            pay_wr_done,

  // STAGING SLOT
  input  logic                  stage_ready,
  input  logic [4:0]            stage_slot,
  output logic                  stage_alloc,
  output logic [19:0]           stage_handle,

  // SORTER
  output logic                  sort_valid,
  output logic [5:0]            sort_context,
  output logic [19:0]           sort_handle,
  output logic [8:0]            sort_length,
  output logic [3:0]            sort_count,
  output logic [4:0]            sort_slot,

  // PLANNER
  input  logic                  plan_retire,
  input  logic                  ctx_release,
  input  logic [5:0]            ctx_release_context,

  // EVENTS
  output logic                  ev_command,
  output logic                  ev_commit,
  output logic                  ev_dropped,
  output logic [3:0]            ev_error,
  output logic [2:0]            intake_depth
);

  localparam int ENTRIES = 4;
  localparam int BANKS = 8;
  localparam int PLAN_DEPTH = 3;

  // HANDSHAKES
  logic cmd_ready_q;
  logic commit_ready_q;
  logic cmd_take;
  logic commit_take;

  assign cmd_ready = cmd_ready_q & rst_n;
  assign commit_ready = commit_ready_q & rst_n;
  assign cmd_take = cmd_valid & cmd_ready;
  assign commit_take = commit_valid & commit_ready;

  // BUFFER POINTERS
  logic [2:0]         head_q;
  logic [2:0]         process_q;
  logic [2:0]         tail_q;
  logic [2:0]         occupancy;
  logic [2:0]         occupancy_after_pop;
  logic [1:0]         head_index;
  logic [1:0]         process_index;
  logic [1:0]         tail_index;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_load;
  logic               pop;

  assign occupancy = tail_q - head_q;
  assign occupancy_after_pop = occupancy - {2'b00, pop};
  assign head_index = head_q[1:0];
  assign process_index = process_q[1:0];
  assign tail_index = tail_q[1:0];

  always_comb begin
    logic [1:0] distance;
    for (int e = 0; e < ENTRIES; e++) begin
      distance = 2'(e) - head_index;
      entry_valid[e] = {1'b0, distance} < occupancy;
      entry_load[e] = cmd_take & (tail_index == 2'(e));
    end
  end

  // BUFFER ENTRIES
  logic [25:0]  entry_header [ENTRIES];
  logic [255:0] entry_data [ENTRIES];
  logic [5:0]   entry_context [ENTRIES];
  logic [27:0]  entry_edit [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [25:0]  header_q;
    logic [255:0] data_q;

    prw_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_load[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header_q <= cmd_header[25:0];
      data_q <= cmd_data;
    end

    assign entry_header[e] = header_q;
    assign entry_data[e] = data_q;

    // context and edit-list entry
    assign entry_context[e] = entry_header[e][5:0];
    assign entry_edit[e] = {8'd0, entry_header[e][25:17], entry_header[e][16:8], entry_header[e][7:6]};
  end

  // CONTEXT STATE
  logic [63:0]      busy_q;
  logic [63:0][3:0] slot_count_q;

  // COMMIT REGISTER
  logic        commit_valid_q;
  logic        commit_fresh_q;
  logic [5:0]  commit_context_q;
  logic [19:0] commit_handle_q;
  logic [8:0]  commit_length_q;
  logic [4:0]  commit_slot_q;
  logic        commit_proceed;

  // CHECKS ON THE OLDEST UNPROCESSED COMMAND
  logic [25:0] process_header;
  logic [5:0]  process_context;
  logic [1:0]  process_opcode;
  logic [8:0]  process_offset;
  logic [8:0]  process_length;
  logic [9:0]  process_end;
  logic [3:0]  process_count;
  logic [3:0]  process_errors;
  logic        process_blocked;
  logic        process_go;
  logic        process_assign;
  logic [ENTRIES-1:0] entry_after_q;

  assign process_header = entry_header[process_index];
  assign process_context = process_header[5:0];
  assign process_opcode = process_header[7:6];
  assign process_offset = process_header[16:8];
  assign process_length = process_header[25:17];
  assign process_end = {1'b0, process_offset} + {1'b0, process_length};
  assign process_count = slot_count_q[process_context];

  assign process_errors[0] = process_opcode == 2'd3;
  assign process_errors[1] = (process_length == 9'd0) | ((process_opcode == 2'd0 | process_opcode == 2'd2) & process_length > 9'd32);
  assign process_errors[2] = (process_opcode == 2'd0 & process_offset > 9'd256) | ((process_opcode == 2'd1 | process_opcode == 2'd2) & process_end > 10'd256);
  assign process_errors[3] = process_count[3];

  // A command posted after the waiting commit must not join that commit's list.
  assign process_blocked = busy_q[process_context] | (entry_after_q[process_index] & commit_valid_q & process_context == commit_context_q);
  assign process_go = (process_q != tail_q) & ~process_blocked;
  assign process_assign = process_go & ~(|process_errors);

  // SLOT STATE PER ENTRY
  logic [ENTRIES-1:0]      edit_pending_q;
  logic [ENTRIES-1:0]      pay_pending_q;
  logic [ENTRIES-1:0]      edit_pending_next;
  logic [ENTRIES-1:0]      pay_pending_next;
  logic [ENTRIES-1:0][2:0] entry_slot_q;
  logic [ENTRIES-1:0][2:0] entry_slot_next;
  logic [ENTRIES-1:0]      edit_done_entry;
  logic [ENTRIES-1:0]      pay_done_entry;
  logic [BANKS-1:0]        edit_owner_valid_q;
  logic [BANKS-1:0][ENTRIES-1:0] edit_owner_q;
  logic [BANKS-1:0]        pay_owner_valid_q;
  logic [BANKS-1:0][ENTRIES-1:0] pay_owner_q;

  always_comb begin
    logic assign_here;
    for (int e = 0; e < ENTRIES; e++) begin
      edit_done_entry[e] = 1'b0;
      pay_done_entry[e] = 1'b0;
      for (int k = 0; k < BANKS; k++) begin
        edit_done_entry[e] = edit_done_entry[e] | (edit_owner_valid_q[k] & edit_owner_q[k][e] & edit_wr_done[k]);
        pay_done_entry[e] = pay_done_entry[e] | (pay_owner_valid_q[k] & pay_owner_q[k][e] & pay_wr_done[k]);
      end
      assign_here = process_assign & (process_index == 2'(e));
      edit_pending_next[e] = (edit_pending_q[e] & ~edit_done_entry[e]) | assign_here;
      pay_pending_next[e] = (pay_pending_q[e] & ~pay_done_entry[e]) | assign_here;
      entry_slot_next[e] = assign_here ? process_count[2:0] : entry_slot_q[e];
    end
  end

  // RETIRE IN ORDER
  assign pop = (head_q != process_q) & ~edit_pending_next[head_index] & ~pay_pending_next[head_index];

  // BANK OWNERS
  logic [BANKS-1:0]              edit_owner_valid_next;
  logic [BANKS-1:0][ENTRIES-1:0] edit_owner_next;
  logic [BANKS-1:0]              pay_owner_valid_next;
  logic [BANKS-1:0][ENTRIES-1:0] pay_owner_next;

  always_comb begin
    logic [ENTRIES-1:0] edit_candidates;
    logic [ENTRIES-1:0] pay_candidates;
    for (int k = 0; k < BANKS; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        edit_candidates[e] = edit_pending_next[e] & (entry_slot_next[e] == 3'(k));
        pay_candidates[e] = pay_pending_next[e] & (entry_slot_next[e] == 3'(k));
      end

      if (edit_owner_valid_q[k] & ~edit_wr_done[k]) begin
        edit_owner_valid_next[k] = 1'b1;
        edit_owner_next[k] = edit_owner_q[k];
      end else begin
        edit_owner_valid_next[k] = |edit_candidates;
        edit_owner_next[k] = edit_candidates & (~edit_candidates + 1'b1);
      end

      if (pay_owner_valid_q[k] & ~pay_wr_done[k]) begin
        pay_owner_valid_next[k] = 1'b1;
        pay_owner_next[k] = pay_owner_q[k];
      end else begin
        pay_owner_valid_next[k] = |pay_candidates;
        pay_owner_next[k] = pay_candidates & (~pay_candidates + 1'b1);
      end
    end
  end

  // BANK WRITES
  // Drop the write in its done cycle. A repeated write would return a second done that the bank's next
  // write could take as its own.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      edit_wr_en[k] = edit_owner_valid_q[k] & ~edit_wr_done[k];
      pay_wr_en[k] = pay_owner_valid_q[k] & ~pay_wr_done[k];
      edit_wr_addr[k] = '0;
      edit_wr_data[k] = '0;
      pay_wr_addr[k] = '0;
      pay_wr_data[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        edit_wr_addr[k] = edit_wr_addr[k] | ({6{edit_owner_q[k][e]}} & entry_context[e]);
        edit_wr_data[k] = edit_wr_data[k] | ({28{edit_owner_q[k][e]}} & entry_edit[e]);
        pay_wr_addr[k] = pay_wr_addr[k] | ({6{pay_owner_q[k][e]}} & entry_context[e]);
        pay_wr_data[k] = pay_wr_data[k] | ({256{pay_owner_q[k][e]}} & entry_data[e]);
      end
    end
  end

  // COMMIT ADMISSION
  logic [ENTRIES-1:0] commit_match;
  logic               commit_busy;
  logic               commit_clear;
  logic               commit_fast;
  logic               commit_reread;
  logic               commit_valid_next;
  logic [1:0]         in_flight_q;
  logic [1:0]         in_flight_next;
  logic               release_q;
  logic [5:0]         release_context_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      commit_match[e] = entry_valid[e] & ~entry_after_q[e] & (entry_context[e] == commit_context_q);
    end
  end

  // An entry retiring now had its edit write taken before the read that the commit uses, because a read
  // blocks every edit bank, so it does not hold the commit back. The fast path also needs the context
  // free in the handshake cycle.
  assign commit_busy = busy_q[commit_context_q];
  assign commit_clear = ~(|(commit_match & ~(ENTRIES'(pop) << head_index))) & ~commit_busy;
  assign commit_fast = commit_fresh_q & ~(release_q & release_context_q == commit_context_q);
  assign commit_proceed = commit_valid_q & commit_clear;
  assign commit_reread = commit_proceed & ~commit_fast;

  assign commit_valid_next = commit_take | (commit_valid_q & ~commit_proceed);
  assign in_flight_next = in_flight_q + 2'(commit_take) - 2'(plan_retire);

  // EDIT-LIST READ
  assign edit_rd_en = {BANKS{commit_take | commit_reread}};
  assign edit_rd_addr = commit_valid_q ? commit_context_q : commit_context;

  // STAGING SLOT
  assign stage_alloc = commit_take;
  assign stage_handle = commit_handle;

  // CONTROL REGISTERS
  logic sort_wait_q;
  logic sort_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      process_q <= '0;
      tail_q <= '0;
      cmd_ready_q <= 1'b1;
      commit_ready_q <= 1'b0;
      entry_after_q <= '0;
      edit_pending_q <= '0;
      pay_pending_q <= '0;
      edit_owner_valid_q <= '0;
      pay_owner_valid_q <= '0;
      busy_q <= '0;
      slot_count_q <= '0;
      commit_valid_q <= 1'b0;
      commit_fresh_q <= 1'b0;
      in_flight_q <= '0;
      release_q <= 1'b0;
      sort_wait_q <= 1'b0;
      sort_valid_q <= 1'b0;
    end else begin
      head_q <= head_q + 3'(pop);
      process_q <= process_q + 3'(process_go);
      tail_q <= tail_q + 3'(cmd_take);
      cmd_ready_q <= cmd_take ? (occupancy_after_pop < 3'd3) : (occupancy_after_pop < 3'd4);
      commit_ready_q <= stage_ready & ~commit_valid_next & (in_flight_next < 2'(PLAN_DEPTH));

      for (int e = 0; e < ENTRIES; e++) begin
        if (commit_proceed) begin
          entry_after_q[e] <= 1'b0;
        end else if (entry_load[e]) begin
          entry_after_q[e] <= commit_valid_q;
        end
      end

      edit_pending_q <= edit_pending_next;
      pay_pending_q <= pay_pending_next;
      edit_owner_valid_q <= edit_owner_valid_next;
      pay_owner_valid_q <= pay_owner_valid_next;

      if (ctx_release) begin
        busy_q[ctx_release_context] <= 1'b0;
      end
      if (commit_proceed) begin
        busy_q[commit_context_q] <= 1'b1;
      end

      if (process_assign) begin
        slot_count_q[process_context] <= process_count + 4'd1;
      end
      if (commit_proceed) begin
        slot_count_q[commit_context_q] <= '0;
      end

      commit_valid_q <= commit_valid_next;
      commit_fresh_q <= commit_take;
      in_flight_q <= in_flight_next;
      release_q <= ctx_release;
      sort_wait_q <= commit_reread;
      sort_valid_q <= (commit_proceed & commit_fast) | sort_wait_q;
    end
  end

  // DATA REGISTERS
  logic [5:0]  sort_context_q;
  logic [19:0] sort_handle_q;
  logic [8:0]  sort_length_q;
  logic [3:0]  sort_count_q;
  logic [4:0]  sort_slot_q;

  always_ff @(posedge clk) begin
    entry_slot_q <= entry_slot_next;
    edit_owner_q <= edit_owner_next;
    pay_owner_q <= pay_owner_next;
    release_context_q <= ctx_release_context;

    if (commit_take) begin
      commit_context_q <= commit_context;
      commit_handle_q <= commit_handle;
      commit_length_q <= commit_length;
      commit_slot_q <= stage_slot;
    end

    if (commit_proceed) begin
      sort_context_q <= commit_context_q;
      sort_handle_q <= commit_handle_q;
      sort_length_q <= commit_length_q;
      sort_count_q <= slot_count_q[commit_context_q];
      sort_slot_q <= commit_slot_q;
    end
  end

  assign sort_valid = sort_valid_q;
  assign sort_context = sort_context_q;
  assign sort_handle = sort_handle_q;
  assign sort_length = sort_length_q;
  assign sort_count = sort_count_q;
  assign sort_slot = sort_slot_q;

  // EVENTS
  logic       ev_command_q;
  logic       ev_commit_q;
  logic       ev_dropped_q;
  logic [3:0] ev_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_command_q <= 1'b0;
      ev_commit_q <= 1'b0;
      ev_dropped_q <= 1'b0;
      ev_error_q <= '0;
    end else begin
      ev_command_q <= cmd_take;
      ev_commit_q <= commit_take;
      ev_dropped_q <= process_go & (|process_errors);
      ev_error_q <= process_go ? process_errors : 4'd0;
    end
  end

  assign ev_command = ev_command_q;
  assign ev_commit = ev_commit_q;
  assign ev_dropped = ev_dropped_q;
  assign ev_error = ev_error_q;
  assign intake_depth = occupancy;

endmodule
