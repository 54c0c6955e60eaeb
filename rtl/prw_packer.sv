// Four-word packer ring that merges the lane frames and hands out complete words.
module prw_packer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PLANNER, ISSUE CYCLE
  input  logic                   pack_valid,
  input  logic [1:0]             pack_complete,
  input  logic                   pack_end,
  input  logic [6:0]             pack_bytes,
  input  logic [19:0]            pack_handle,

  // LANE FRAMES, MERGE CYCLE
  input  logic [1:0]             frame_valid,
  input  logic [1:0][5:0]        frame_word,
  input  logic [1:0][1023:0]     frame_data,
  input  logic [1:0][127:0]      frame_mask,

  // OUTPUT FIFO
  output logic                   word_valid,
  output logic [511:0]           word_data,
  output logic [6:0]             word_bytes,
  output logic                   word_end,
  output logic [19:0]            word_handle
);

  localparam int RING = 4;

  // CONTROL PIPELINE
  logic [1:0]              ctl_valid_q;
  logic [1:0][1:0]         ctl_complete_q;
  logic [1:0]              ctl_end_q;
  logic [1:0][6:0]         ctl_bytes_q;
  logic [1:0][19:0]        ctl_handle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid_q <= '0;
    end else begin
      ctl_valid_q <= {ctl_valid_q[0], pack_valid};
    end
  end

  always_ff @(posedge clk) begin
    ctl_complete_q <= {ctl_complete_q[0], pack_complete};
    ctl_end_q <= {ctl_end_q[0], pack_end};
    ctl_bytes_q <= {ctl_bytes_q[0], pack_bytes};
    ctl_handle_q <= {ctl_handle_q[0], pack_handle};
  end

  // LANE HITS
  // Frame word f of lane l lands on global word frame_word + f.
  logic [1:0][1:0][5:0]    hit_word;
  logic [1:0][1:0]         hit_valid;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int f = 0; f < 2; f++) begin
        hit_word[l][f] = frame_word[l] + 6'(f);
        hit_valid[l][f] = (l < LANES) & frame_valid[l] & (|frame_mask[l][64*f +: 64]);
      end
    end
  end

  // RING MERGE
  logic [RING-1:0][511:0]  ring_q;
  logic [RING-1:0][511:0]  ring_next;
  logic [RING-1:0]         ring_write;

  always_comb begin
    for (int s = 0; s < RING; s++) begin
      ring_next[s] = ring_q[s];
      ring_write[s] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        for (int f = 0; f < 2; f++) begin
          if (hit_valid[l][f] & (hit_word[l][f][1:0] == 2'(s))) begin
            ring_write[s] = 1'b1;
            for (int i = 0; i < 64; i++) begin
              if (frame_mask[l][64*f+i]) begin
                ring_next[s][8*i +: 8] = frame_data[l][512*f + 8*i +: 8];
              end
            end
          end
        end
      end
    end
  end

  for (genvar s = 0; s < RING; s++) begin : g_ring
    logic ring_gclk;

    prw_clock_gate u_gate (
      .clk     (clk),
      .enable  (ring_write[s]),
      .scan_en (scan_en),
      .gclk    (ring_gclk)
    );

    logic [511:0] word_q;

    always_ff @(posedge ring_gclk) begin
      word_q <= ring_next[s];
    end

    assign ring_q[s] = word_q;
  end

  // COMPLETION
  logic [5:0]              complete_q;
  logic [5:0]              drain_q;
  logic [RING-1:0]         done_q;
  logic [RING-1:0][6:0]    done_bytes_q;
  logic [RING-1:0]         done_end_q;
  logic [RING-1:0][19:0]   done_handle_q;
  logic [RING-1:0]         new_done;
  logic [RING-1:0][6:0]    new_bytes;
  logic [RING-1:0]         new_end;
  logic [1:0]              complete_count;

  assign complete_count = ctl_valid_q[1] ? ctl_complete_q[1] : 2'd0;

  always_comb begin
    new_done = '0;
    new_bytes = '0;
    new_end = '0;
    for (int c = 0; c < 3; c++) begin
      logic [1:0] slot;
      slot = complete_q[1:0] + 2'(c);
      if (2'(c) < complete_count) begin
        new_done[slot] = 1'b1;
        if (ctl_end_q[1] & (2'(c) == complete_count - 2'd1)) begin
          new_bytes[slot] = ctl_bytes_q[1];
          new_end[slot] = 1'b1;
        end else begin
          new_bytes[slot] = 7'd64;
        end
      end
    end
  end

  // DRAIN
  // The word going out takes only the lane bytes of its own global word, because a later word may
  // already be landing in the same ring slot in this cycle.
  logic [1:0]              drain_slot;
  logic                    drain;
  logic [511:0]            drain_data;

  assign drain_slot = drain_q[1:0];
  assign drain = done_q[drain_slot] | new_done[drain_slot];

  always_comb begin
    drain_data = ring_q[drain_slot];
    for (int l = 0; l < 2; l++) begin
      for (int f = 0; f < 2; f++) begin
        if (hit_valid[l][f] & (hit_word[l][f] == drain_q)) begin
          for (int i = 0; i < 64; i++) begin
            if (frame_mask[l][64*f+i]) begin
              drain_data[8*i +: 8] = frame_data[l][512*f + 8*i +: 8];
            end
          end
        end
      end
    end
  end

  assign word_valid = drain;
  assign word_data = drain_data;
  assign word_bytes = done_q[drain_slot] ? done_bytes_q[drain_slot] : new_bytes[drain_slot];
  assign word_end = done_q[drain_slot] ? done_end_q[drain_slot] : new_end[drain_slot];
  assign word_handle = done_q[drain_slot] ? done_handle_q[drain_slot] : ctl_handle_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= '0;
      drain_q <= '0;
      done_q <= '0;
    end else begin
      complete_q <= complete_q + 6'(complete_count);
      if (drain) begin
        drain_q <= drain_q + 6'd1;
      end
      // the word four on from a draining one may complete in the same cycle
      for (int s = 0; s < RING; s++) begin
        if (drain & (drain_slot == 2'(s))) begin
          done_q[s] <= done_q[s] & new_done[s];
        end else begin
          done_q[s] <= done_q[s] | new_done[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < RING; s++) begin
      if (new_done[s]) begin
        done_bytes_q[s] <= new_bytes[s];
        done_end_q[s] <= new_end[s];
        done_handle_q[s] <= ctl_handle_q[1];
      end
    end
  end

  // CHECKS
  // A byte lands on a word not yet complete and at most three words past the drain pointer, or four
  // when the word at the drain pointer leaves in this cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 2; l++) begin
        for (int f = 0; f < 2; f++) begin
          if (hit_valid[l][f]) begin
            assert (((hit_word[l][f] - drain_q) < 6'd4) || (((hit_word[l][f] - drain_q) == 6'd4) && drain));
            assert ((hit_word[l][f] - complete_q) < 6'd4);
          end
        end
      end
    end
  end

endmodule
