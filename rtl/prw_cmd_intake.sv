// Command and commit intake with slot counts, bank writes over two shared buses and the commit read.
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
  logic [ENTRIES-1:0] entry_processed;
  logic [2:0]         processed_count;
  logic [ENTRIES-1:0] entry_load;
  logic               pop;

  assign occupancy = tail_q - head_q;
  assign occupancy_after_pop = occupancy - {2'b00, pop};
  assign head_index = head_q[1:0];
  assign process_index = process_q[1:0];
  assign tail_index = tail_q[1:0];
  assign processed_count = process_q - head_q;

  always_comb begin
    logic [1:0] distance;
    for (int e = 0; e < ENTRIES; e++) begin
      distance = 2'(e) - head_index;
      entry_valid[e] = {1'b0, distance} < occupancy;
      entry_processed[e] = {1'b0, distance} < processed_count;
      entry_load[e] = cmd_take & (tail_index == 2'(e));
    end
  end

  // BUFFER ENTRIES
  logic [25:0]  entry_header [ENTRIES];
  logic [255:0] entry_data [ENTRIES];
  logic [5:0]   entry_context [ENTRIES];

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
    assign entry_context[e] = header_q[5:0];
  end

  // CONTEXT STATE
  // A busy context has no slot count, so one code of the count marks it busy.
  localparam logic [3:0] BUSY = 4'd9;

  logic [63:0][3:0] context_state_q;

  // COMMIT REGISTER
  logic        commit_valid_q;
  logic        commit_fresh_q;
  logic [5:0]  commit_context_q;
  logic [19:0] commit_handle_q;
  logic [8:0]  commit_length_q;
  logic [4:0]  commit_slot_q;
  logic        commit_proceed;
  logic        commit_reread;

  // CHECKS ON THE OLDEST UNPROCESSED COMMAND
  logic [25:0] process_header;
  logic [5:0]  process_context;
  logic [1:0]  process_opcode;
  logic [8:0]  process_offset;
  logic [8:0]  process_length;
  logic [9:0]  process_end;
  logic [3:0]  process_count;
  logic        process_busy;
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
  assign process_count = context_state_q[process_context];
  assign process_busy = process_count[3] & process_count[0];

  assign process_errors[0] = process_opcode == 2'd3;
  assign process_errors[1] = (process_opcode != 2'd3) &
                             ((process_length == 9'd0) |
                              ((process_opcode == 2'd0 | process_opcode == 2'd2) & process_length > 9'd32) |
                              (process_opcode == 2'd1 & process_length > 9'd256));
  assign process_errors[2] = (process_opcode == 2'd0 & process_offset > 9'd256) | ((process_opcode == 2'd1 | process_opcode == 2'd2) & process_end > 10'd256);
  assign process_errors[3] = process_count[3];

  // A command posted after the waiting commit must not join that commit's list.
  assign process_blocked = process_busy | (entry_after_q[process_index] & commit_valid_q & process_context == commit_context_q);
  assign process_go = (process_q != tail_q) & ~process_blocked;
  assign process_assign = process_go & ~(|process_errors);

  // SLOT STATE PER ENTRY
  localparam int EDIT = 0;
  localparam int PAYLOAD = 1;

  logic [1:0][ENTRIES-1:0] pending_q;
  logic [1:0][ENTRIES-1:0] pending_kept;
  logic [ENTRIES-1:0]      edit_left;
  logic [ENTRIES-1:0]      edit_left_read;
  logic [1:0][ENTRIES-1:0] pending_next;
  logic [1:0][ENTRIES-1:0] present_q;
  logic [1:0][ENTRIES-1:0] present_next;
  logic [1:0][ENTRIES-1:0] sent_q;
  logic [1:0][ENTRIES-1:0] write_done;
  logic [1:0][BANKS-1:0]   bank_done;
  logic [ENTRIES-1:0][2:0] entry_slot_q;
  logic [ENTRIES-1:0][2:0] entry_slot_next;

  assign bank_done[EDIT] = edit_wr_done;
  assign bank_done[PAYLOAD] = pay_wr_done;

  // A done belongs to the write that was on that bank in the previous cycle. An edit write is also known
  // taken in its own cycle unless the commit read holds the edit banks. Both cases are formed ahead so that
  // the commit handshake only selects between them.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int w = 0; w < 2; w++) begin
        write_done[w][e] = sent_q[w][e] & bank_done[w][entry_slot_q[e]];
        pending_kept[w][e] = pending_q[w][e] & ~write_done[w][e];
      end
    end
  end

  always_comb begin
    logic assign_here;
    for (int e = 0; e < ENTRIES; e++) begin
      assign_here = process_assign & (process_index == 2'(e));
      edit_left_read[e] = pending_kept[EDIT][e];
      edit_left[e] = pending_kept[EDIT][e] & ~(present_q[EDIT][e] & ~commit_reread);
      pending_next[EDIT][e] = (commit_take ? edit_left_read[e] : edit_left[e]) | assign_here;
      pending_next[PAYLOAD][e] = pending_kept[PAYLOAD][e] | assign_here;
      entry_slot_next[e] = assign_here ? process_count[2:0] : entry_slot_q[e];
    end
  end

  // RETIRE IN ORDER
  // The head is never the entry assigned now, so the slot lookup stays off this path.
  logic head_ready;

  assign head_ready = (head_q != process_q) & ~pending_kept[PAYLOAD][head_index];
  assign pop = head_ready & ~(commit_take ? edit_left_read[head_index] : edit_left[head_index]);

  // WRITE BUS SELECTION
  // A write on a bus now has its done only next cycle. It is repeated then only on a bus that no waiting
  // or new write needs, so that a write refused by a read still goes out again at once.
  logic [1:0][1:0][1:0]  bus_entry_q;
  logic [1:0][1:0]       bus_valid_next;
  logic [1:0][1:0][1:0]  bus_entry_next;
  logic [1:0][1:0][2:0]  bus_slot_next;
  logic [1:0][BANKS-1:0] bank_valid_q;
  logic [1:0][BANKS-1:0] bank_bus_q;
  logic [1:0][BANKS-1:0] bank_valid_next;
  logic [1:0][BANKS-1:0] bank_bus_next;

  always_comb begin
    logic [1:0] entry;
    for (int w = 0; w < 2; w++) begin
      bus_valid_next[w] = '0;
      bus_entry_next[w] = '0;
      bus_slot_next[w] = '0;

      // oldest first
      for (int i = 0; i < ENTRIES; i++) begin
        entry = head_index + 2'(i);
        if (pending_kept[w][entry] & ~present_q[w][entry]) begin
          if (!bus_valid_next[w][0]) begin
            bus_valid_next[w][0] = 1'b1;
            bus_entry_next[w][0] = entry;
            bus_slot_next[w][0] = entry_slot_q[entry];
          end else if (!bus_valid_next[w][1] & (entry_slot_q[entry] != bus_slot_next[w][0])) begin
            bus_valid_next[w][1] = 1'b1;
            bus_entry_next[w][1] = entry;
            bus_slot_next[w][1] = entry_slot_q[entry];
          end
        end
      end

      // The command assigned now comes after the waiting writes, which keeps the slot lookup out of their
      // age search.
      if (process_assign & !bus_valid_next[w][0]) begin
        bus_valid_next[w][0] = 1'b1;
        bus_entry_next[w][0] = process_index;
        bus_slot_next[w][0] = process_count[2:0];
      end else if (process_assign & !bus_valid_next[w][1] & (process_count[2:0] != bus_slot_next[w][0])) begin
        bus_valid_next[w][1] = 1'b1;
        bus_entry_next[w][1] = process_index;
        bus_slot_next[w][1] = process_count[2:0];
      end

      // repeats
      for (int b = 0; b < 2; b++) begin
        entry = bus_entry_q[w][b];
        if (pending_kept[w][entry] & present_q[w][entry]) begin
          if (!bus_valid_next[w][0]) begin
            bus_valid_next[w][0] = 1'b1;
            bus_entry_next[w][0] = entry;
            bus_slot_next[w][0] = entry_slot_q[entry];
          end else if (!bus_valid_next[w][1] & (entry_slot_q[entry] != bus_slot_next[w][0])) begin
            bus_valid_next[w][1] = 1'b1;
            bus_entry_next[w][1] = entry;
            bus_slot_next[w][1] = entry_slot_q[entry];
          end
        end
      end

      for (int e = 0; e < ENTRIES; e++) begin
        present_next[w][e] = (bus_valid_next[w][0] & (bus_entry_next[w][0] == 2'(e)))
                           | (bus_valid_next[w][1] & (bus_entry_next[w][1] == 2'(e)));
      end

      for (int k = 0; k < BANKS; k++) begin
        bank_bus_next[w][k] = bus_valid_next[w][1] & (bus_slot_next[w][1] == 3'(k));
        bank_valid_next[w][k] = (bus_valid_next[w][0] & (bus_slot_next[w][0] == 3'(k))) | bank_bus_next[w][k];
      end
    end
  end

  // WRITE BUSES
  logic [1:0][5:0]   edit_bus_addr;
  logic [1:0][19:0]  edit_bus_data;
  logic [1:0][5:0]   pay_bus_addr;
  logic [1:0][255:0] pay_bus_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      edit_bus_addr[b] = entry_context[bus_entry_q[EDIT][b]];
      edit_bus_data[b] = entry_header[bus_entry_q[EDIT][b]][25:6];
      pay_bus_addr[b] = entry_context[bus_entry_q[PAYLOAD][b]];
      pay_bus_data[b] = entry_data[bus_entry_q[PAYLOAD][b]];
    end
  end

  // BANK WRITES
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      edit_wr_en[k] = bank_valid_q[EDIT][k];
      edit_wr_addr[k] = edit_bus_addr[bank_bus_q[EDIT][k]];
      edit_wr_data[k] = {8'd0, edit_bus_data[bank_bus_q[EDIT][k]]};
      pay_wr_en[k] = bank_valid_q[PAYLOAD][k];
      pay_wr_addr[k] = pay_bus_addr[bank_bus_q[PAYLOAD][k]];
      pay_wr_data[k] = pay_bus_data[bank_bus_q[PAYLOAD][k]];
    end
  end

  // COMMIT ADMISSION
  logic [ENTRIES-1:0] commit_match;
  logic [3:0]         commit_count;
  logic               commit_busy;
  logic               commit_clear;
  logic               commit_fast;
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

  // A processed entry whose writes are both seen done no longer holds the commit back, because its edit
  // write was taken before the read that the commit uses. The fast path also needs the context free in the
  // handshake cycle.
  assign commit_count = context_state_q[commit_context_q];
  assign commit_busy = commit_count[3] & commit_count[0];
  assign commit_clear = ~(|(commit_match & ~(entry_processed & ~pending_kept[EDIT] & ~pending_kept[PAYLOAD]))) & ~commit_busy;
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
      pending_q <= '0;
      present_q <= '0;
      sent_q <= '0;
      bank_valid_q <= '0;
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

      pending_q <= pending_next;
      present_q <= present_next;
      sent_q <= present_q;
      bank_valid_q <= bank_valid_next;

      commit_valid_q <= commit_valid_next;
      commit_fresh_q <= commit_take;
      in_flight_q <= in_flight_next;
      release_q <= ctx_release;
      sort_wait_q <= commit_reread;
      sort_valid_q <= (commit_proceed & commit_fast) | sort_wait_q;
    end
  end

  // CONTEXT STATE UPDATE
  // A release always names a busy context, so it clears the state without looking at it.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      if (!rst_n) begin
        context_state_q[c] <= '0;
      end else if (commit_proceed & (commit_context_q == 6'(c))) begin
        context_state_q[c] <= BUSY;
      end else if (ctx_release & (ctx_release_context == 6'(c))) begin
        context_state_q[c] <= '0;
      end else if (process_assign & (process_context == 6'(c))) begin
        context_state_q[c] <= process_count + 4'd1;
      end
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
    bus_entry_q <= bus_entry_next;
    bank_bus_q <= bank_bus_next;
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
      sort_count_q <= commit_count;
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
