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

  // Only the macro words and the pair register count as capacity. A pair write then never
  // finds the macros full, whatever the read buffer and output register hold.
  localparam logic [7:0] CAPACITY = 8'd129;

  // PAIR REGISTER
  logic         pair_valid;
  logic [511:0] pair_data;
  logic         pair_load;
  logic         pair_clock;

  // MACRO QUEUE
  logic [5:0]   write_entry;
  logic [5:0]   read_entry;
  logic [6:0]   entry_count;
  logic         write_now;
  logic         read_now;
  logic         read_pending;             // read issued last cycle
  logic         macro_valid;              // pair held at the macro outputs
  logic         macro_taken;
  logic [511:0] macro_first;
  logic [511:0] macro_second;

  // READ BUFFER
  logic [1:0]   buffer_count;
  logic [511:0] buffer_first;             // older word when the buffer holds two
  logic [511:0] buffer_second;
  logic         buffer_clock;
  logic         buffer_pop;
  logic         buffer_room;
  logic         buffer_push;
  logic [511:0] push_data;
  logic         macros_idle;

  // OUTPUT REGISTER
  logic         out_valid_q;
  logic         out_free;
  logic         out_load;
  logic         out_clock;
  logic         older_empty;
  logic         take_buffer;
  logic         take_macro;
  logic         take_pair;
  logic         take_input;
  logic         out_takes_pair;
  logic         out_takes_input;
  logic [511:0] next_data;
  logic [6:0]   next_bytes;
  logic         next_end;
  logic [19:0]  next_handle;
  logic         transfer;

  // DESCRIPTOR QUEUE
  logic [19:0]  head_handle [HEADS];
  logic [3:0]   head_count [HEADS];       // words entered so far
  logic [6:0]   head_bytes [HEADS];       // bytes of the latest word
  logic         head_complete [HEADS];    // last word entered
  logic [4:0]   head_write;
  logic         head_open;
  logic [4:0]   head_read;
  logic [2:0]   word_index;
  logic         head_last;

  // SPACE ACCOUNTING
  logic [7:0]   held_words;
  logic [5:0]   held_heads;
  logic [7:0]   held_words_next;
  logic [5:0]   held_heads_next;

  // SOURCE SELECT
  assign out_free = !out_valid_q || out_ready;
  assign macros_idle = entry_count == 7'd0 && !read_pending && !macro_valid;
  assign older_empty = buffer_count == 2'd0 && macros_idle;
  assign take_buffer = buffer_count != 2'd0;
  assign take_macro = buffer_count == 2'd0 && macro_valid;
  assign take_pair = older_empty && pair_valid;
  assign take_input = older_empty && !pair_valid && word_valid;
  assign out_load = out_free && (take_buffer || take_macro || take_pair || take_input);
  assign out_takes_pair = out_load && take_pair;
  assign out_takes_input = out_load && take_input;
  assign transfer = out_valid && out_ready;

  assign head_last = head_complete[head_read] && {1'b0, word_index} + 4'd1 == head_count[head_read];

  always_comb begin
    if (take_buffer) begin
      next_data = buffer_count == 2'd2 ? buffer_first : buffer_second;
    end else if (take_macro) begin
      next_data = macro_first;
    end else if (take_pair) begin
      next_data = pair_data;
    end else begin
      next_data = word_data;
    end
  end

  // A word on the flop path entered this cycle, so its descriptor is not written yet.
  always_comb begin
    if (take_input) begin
      next_end = word_end;
      next_bytes = word_bytes;
      next_handle = word_handle;
    end else begin
      next_end = head_last;
      next_bytes = head_last ? head_bytes[head_read] : 7'd64;
      next_handle = head_handle[head_read];
    end
  end

  // WRITE SIDE
  // While the macros hold nothing, words go to the read buffer one a cycle and the macros
  // are used only once the buffer is full. A small backlog then drains without read latency.
  assign buffer_pop = out_load && take_buffer;
  assign buffer_room = buffer_count != 2'd2 || buffer_pop;
  assign buffer_push = macros_idle && buffer_room && !out_takes_pair && !out_takes_input && (pair_valid || word_valid);
  assign push_data = pair_valid ? pair_data : word_data;
  assign write_now = word_valid && pair_valid && !out_takes_pair && !buffer_push;
  assign pair_load = word_valid && !out_takes_input && !(buffer_push && !pair_valid) && !write_now;

  prw_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (pair_load),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (write_now) begin
      pair_valid <= 1'b0;
    end else if (pair_load) begin
      pair_valid <= 1'b1;
    end else if (out_takes_pair || buffer_push) begin
      pair_valid <= 1'b0;
    end
  end

  // MACROS
  // Reads never meet a write, so every write is done in the next cycle and wr_done is not needed.
  assign read_now = entry_count != 7'd0 && !write_now && !read_pending && (!macro_valid || macro_taken);

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [255:0] write_word;
    logic [255:0] read_word;

    assign write_word = q < 2 ? pair_data[256*(q%2) +: 256] : word_data[256*(q%2) +: 256];

    prw_sram_64x256 u_fifo_ram (
      .clk     (clk),
      .rst_n   (rst_n),
      .rd_en   (read_now),
      .rd_addr (read_entry),
      .wr_en   (write_now),
      .wr_addr (write_entry),
      .wr_data (write_word),
      .wr_done (),
      .rd_data (read_word)
    );
  end

  assign macro_first = {g_quarter[1].read_word, g_quarter[0].read_word};
  assign macro_second = {g_quarter[3].read_word, g_quarter[2].read_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= 6'd0;
      read_entry <= 6'd0;
      entry_count <= 7'd0;
      read_pending <= 1'b0;
      macro_valid <= 1'b0;
    end else begin
      if (write_now) begin
        write_entry <= write_entry + 6'd1;
      end
      if (read_now) begin
        read_entry <= read_entry + 6'd1;
      end
      entry_count <= entry_count + {6'd0, write_now} - {6'd0, read_now};
      read_pending <= read_now;
      macro_valid <= read_pending || (macro_valid && !macro_taken);
    end
  end

  // READ BUFFER
  // The macro pair moves into the buffer once the buffer is empty after this cycle. When the
  // output register takes the first word straight from the macros, only the second is kept.
  // A single word is pushed behind the one left in buffer_second.
  assign macro_taken = macro_valid && (buffer_count == 2'd0 || (buffer_count == 2'd1 && buffer_pop));

  prw_clock_gate u_buffer_gate (
    .clk     (clk),
    .enable  (macro_taken || buffer_push),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_first <= macro_taken ? macro_first : buffer_second;
    buffer_second <= macro_taken ? macro_second : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
    end else if (macro_taken) begin
      buffer_count <= take_macro && out_load ? 2'd1 : 2'd2;
    end else if (buffer_push && !buffer_pop) begin
      buffer_count <= buffer_count + 2'd1;
    end else if (buffer_pop && !buffer_push) begin
      buffer_count <= buffer_count - 2'd1;
    end
  end

  // OUTPUT REGISTER
  prw_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= next_data;
    out_bytes <= next_bytes;
    out_end <= next_end;
    out_handle <= next_handle;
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
      head_handle[head_write] <= word_handle;
      head_count[head_write] <= head_open ? head_count[head_write] + 4'd1 : 4'd1;
      head_bytes[head_write] <= word_bytes;
      head_complete[head_write] <= word_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write <= 5'd0;
      head_open <= 1'b0;
      head_read <= 5'd0;
      word_index <= 3'd0;
    end else begin
      if (word_valid) begin
        head_open <= !word_end;
      end
      if (word_valid && word_end) begin
        head_write <= head_write + 5'd1;
      end
      if (out_load && next_end) begin
        head_read <= head_read + 5'd1;
        word_index <= 3'd0;
      end else if (out_load) begin
        word_index <= word_index + 3'd1;
      end
    end
  end

  // SPACE ACCOUNTING
  // A commit's words count from its reservation until they leave. The queue also reports no
  // space while 32 heads are reserved or held, since each takes a descriptor.
  assign held_words_next = held_words + (reserve_valid ? {4'd0, reserve_words} : 8'd0) - {7'd0, transfer};
  assign held_heads_next = held_heads + {5'd0, reserve_valid} - {5'd0, transfer && out_end};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_words <= 8'd0;
      held_heads <= 6'd0;
      free_words <= CAPACITY;
    end else begin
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

endmodule
