// Output FIFO that stores the rewritten word stream as pairs in four macros.
module prw_out_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [511:0] word_data,
  input  logic [6:0]   word_bytes,
  input  logic         word_end,
  input  logic [19:0]  word_handle,
  input  logic         reserve_valid,
  input  logic [3:0]   reserve_words,
  output logic [7:0]   free_words,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic         out_end,
  output logic [19:0]  out_handle,
  output logic         ev_word_out,
  output logic         ev_head_out
);

  localparam int HEADS = 32;

  // Only the macro words and the spare register count as capacity. A write then never finds
  // the macros full, because the reads fill the macro outputs and the output register before
  // the macros can hold 128 words.
  localparam logic [7:0] CAPACITY = 8'd129;

  // MACRO QUEUE
  // Entry e holds words 2e and 2e+1 of the queue, the even word in quarters 0 and 1 (group 0)
  // and the odd word in quarters 2 and 3 (group 1). Each group is written and read one word at
  // a time, so one word a cycle passes both ways.
  logic [6:0]   write_word;               // number of the next word for the macros
  logic [6:0]   read_word;
  logic [7:0]   word_count;               // written and not yet read
  logic         write_group;
  logic         write_want;
  logic         write_direct;
  logic         read_now;
  logic         read_group;
  logic         read_open;
  logic [1:0]   group_write;
  logic [1:0]   group_read;
  logic [1:0]   group_taken;
  logic [1:0]   pending;                  // read issued last cycle
  logic [1:0]   held;                     // word at the macro outputs not yet taken
  logic         head_group;               // group of the oldest word read
  logic [1:0][511:0] group_data;

  // SPARE REGISTER
  // The spare holds one word in either of two roles. In front mode it is the oldest word while
  // the macros hold nothing, so a short output stall costs no read latency. In delay mode it
  // holds a word whose group is being read in that cycle, and writes it in the next cycle,
  // when that group is still waiting for its read data.
  logic         spare_valid;
  logic         spare_front;
  logic [5:0]   spare_entry;              // a delayed word is always the one before write_word
  logic [511:0] spare_data;
  logic         spare_load;
  logic         spare_capture;
  logic         spare_room;
  logic         front_valid;
  logic         front_load;
  logic         delay_load;
  logic         delay_write;
  logic         macros_empty;

  // OUTPUT REGISTER
  logic         out_valid_q;
  logic         out_free;
  logic         out_load;
  logic         older_empty;
  logic         take_front;
  logic         take_macro;
  logic         take_input;
  logic         out_takes_input;
  logic [511:0] next_data;
  logic [6:0]   next_bytes;
  logic         next_end;
  logic [19:0]  next_handle;
  logic         transfer;

  // DESCRIPTOR QUEUE
  // A head's entry is complete once head_write has passed it, which the extra pointer bit
  // tells apart when all 32 are held. The index and bytes of its last word are written with
  // that word.
  logic [19:0]  head_handle [HEADS];
  logic [2:0]   head_last_index [HEADS];
  logic [6:0]   head_bytes [HEADS];
  logic [5:0]   head_write;
  logic [2:0]   open_count;               // words of the open head so far
  logic [5:0]   head_read;
  logic [2:0]   word_index;
  logic         head_last;

  // SPACE ACCOUNTING
  logic [7:0]   held_words;
  logic [5:0]   held_heads;
  logic [7:0]   held_words_next;
  logic [5:0]   held_heads_next;

  // SOURCE SELECT
  assign out_free = !out_valid_q || out_ready;
  assign front_valid = spare_valid && spare_front;
  assign macros_empty = word_count == 8'd0 && pending == 2'd0 && held == 2'd0 && !(spare_valid && !spare_front);
  assign older_empty = macros_empty && !front_valid;
  assign take_front = front_valid;
  assign take_macro = !front_valid && held[head_group];
  assign take_input = older_empty && word_valid;
  assign out_load = out_free && (take_front || take_macro || take_input);
  assign out_takes_input = out_load && take_input;
  assign transfer = out_valid && out_ready;

  always_comb begin
    if (take_front) begin
      next_data = spare_data;
    end else if (take_macro) begin
      next_data = group_data[head_group];
    end else begin
      next_data = word_data;
    end
  end

  assign head_last = head_read != head_write && word_index == head_last_index[head_read[4:0]];

  // A word on the flop path entered this cycle, so its descriptor is not written yet.
  always_comb begin
    if (take_input) begin
      next_end = word_end;
      next_bytes = word_bytes;
      next_handle = word_handle;
    end else begin
      next_end = head_last;
      next_bytes = head_last ? head_bytes[head_read[4:0]] : 7'd64;
      next_handle = head_handle[head_read[4:0]];
    end
  end

  // WRITE AND READ
  // A read wins over a direct write to its group, which then goes to the spare. Only when the
  // spare holds a front word that stays does the write win and the read wait.
  assign spare_room = !spare_valid || !spare_front || (out_load && take_front);
  assign front_load = word_valid && !out_takes_input && macros_empty && spare_room;
  assign write_want = word_valid && !out_takes_input && !front_load;
  assign write_group = write_word[0];
  assign delay_write = spare_valid && !spare_front;
  assign spare_entry = write_word[0] ? write_word[6:1] : write_word[6:1] - 6'd1;
  assign read_group = read_word[0];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_taken[g] = out_load && take_macro && head_group == g[0];
    end
  end

  assign read_open = word_count != 8'd0 && !pending[read_group] && (!held[read_group] || group_taken[read_group]);
  assign read_now = read_open && !(write_want && write_group == read_group && !spare_room);
  assign delay_load = write_want && read_now && write_group == read_group;
  assign write_direct = write_want && !delay_load;
  assign spare_load = front_load || delay_load;

  // The spare's data register loads whenever the spare is empty or its word leaves in this cycle, to
  // the output register or to a macro. That covers every spare_load and needs out_ready through one
  // gate, where spare_load needs it through the whole read and write decision.
  assign spare_capture = word_valid && (!spare_valid || !spare_front || out_free);

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_read[g] = read_now && read_group == g[0];
      group_write[g] = (write_direct && write_group == g[0]) || (delay_write && write_group != g[0]);
    end
  end

  // MACROS
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic         from_spare;
    logic [255:0] read_data;

    assign from_spare = delay_write && write_word[0] != 1'(q / 2);

    prw_sram_64x256 u_fifo_ram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .rd_en   (group_read[q / 2]),
      .rd_addr (read_word[6:1]),
      .wr_en   (group_write[q / 2]),
      .wr_addr (from_spare ? spare_entry : write_word[6:1]),
      .wr_data (from_spare ? spare_data[256*(q%2) +: 256] : word_data[256*(q%2) +: 256]),
      .wr_done (),
      .rd_data (read_data)
    );
  end

  assign group_data[0] = {g_quarter[1].read_data, g_quarter[0].read_data};
  assign group_data[1] = {g_quarter[3].read_data, g_quarter[2].read_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= 7'd0;
      read_word <= 7'd0;
      word_count <= 8'd0;
      pending <= 2'd0;
      held <= 2'd0;
      head_group <= 1'b0;
    end else begin
      write_word <= write_word + 7'(write_want);
      read_word <= read_word + 7'(read_now);
      word_count <= word_count + 8'(write_direct) + 8'(delay_write) - 8'(read_now);
      pending <= group_read;
      held <= pending | (held & ~group_taken);
      if (out_load && take_macro) begin
        head_group <= !head_group;
      end
    end
  end

  // SPARE
  // The spare and output registers hold by a select, not by a clock gate. Their loads depend on
  // out_ready, which arrives late in the cycle, and a gate is clocked ahead of its registers.
  always_ff @(posedge clk) begin
    if (spare_capture) begin
      spare_data <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_front <= 1'b0;
    end else if (spare_load) begin
      spare_valid <= 1'b1;
      spare_front <= front_load;
    end else if (delay_write || (out_load && take_front)) begin
      spare_valid <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= next_data;
      out_bytes <= next_bytes;
      out_end <= next_end;
      out_handle <= next_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= out_load;
    end
  end

  // Gated here with the synchronized core reset, so no transfer is accepted during reset.
  assign out_valid = out_valid_q && rst_n;

  // DESCRIPTOR QUEUE
  always_ff @(posedge clk) begin
    if (word_valid) begin
      head_handle[head_write[4:0]] <= word_handle;
    end
    if (word_valid && word_end) begin
      head_last_index[head_write[4:0]] <= open_count;
      head_bytes[head_write[4:0]] <= word_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write <= 6'd0;
      open_count <= 3'd0;
      head_read <= 6'd0;
      word_index <= 3'd0;
    end else begin
      if (word_valid && word_end) begin
        head_write <= head_write + 6'd1;
        open_count <= 3'd0;
      end else if (word_valid) begin
        open_count <= open_count + 3'd1;
      end
      if (out_load && next_end) begin
        head_read <= head_read + 6'd1;
        word_index <= 3'd0;
      end else if (out_load) begin
        word_index <= word_index + 3'd1;
      end
    end
  end

  // SPACE ACCOUNTING
  // A commit's words count from its reservation until a cycle after they leave. The queue also
  // reports no space while 32 heads are reserved or held, since each takes a descriptor. The count
  // follows the registered transfer because out_ready arrives late in the cycle.
  logic         left_word_q;
  logic         left_head_q;

  assign held_words_next = held_words + (reserve_valid ? {4'd0, reserve_words} : 8'd0) - {7'd0, left_word_q};
  assign held_heads_next = held_heads + {5'd0, reserve_valid} - {5'd0, left_head_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_word_q <= 1'b0;
      left_head_q <= 1'b0;
      held_words <= 8'd0;
      held_heads <= 6'd0;
      free_words <= CAPACITY;
    end else begin
      left_word_q <= transfer;
      left_head_q <= transfer && out_end;
      held_words <= held_words_next;
      held_heads <= held_heads_next;
      free_words <= held_heads_next >= 6'(HEADS) ? 8'd0 : CAPACITY - held_words_next;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_word_out <= 1'b0;
      ev_head_out <= 1'b0;
    end else begin
      ev_word_out <= transfer;
      ev_head_out <= transfer && out_end;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_direct && word_count == 8'd128));
    end
  end

endmodule
