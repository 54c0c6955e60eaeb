// Four-word packer ring that merges the lane words and hands out complete words.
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

  // LANE WORDS, MERGE CYCLE
  input  logic [1:0]             lane_valid,
  input  logic [1:0][5:0]        lane_word,
  input  logic [1:0][5:0]        lane_dest,
  input  logic [1:0][6:0]        lane_end,
  input  logic [1:0][511:0]      lane_data,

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

  // Bit j is set when j >= value, built from the two octal digits to keep the decode small.
  function automatic logic [63:0] at_or_above(input logic [5:0] value);
    logic [7:0]  above_high;
    logic [7:0]  equal_high;
    logic [7:0]  at_low;
    logic [63:0] mask;
    for (int k = 0; k < 8; k++) begin
      above_high[k] = 3'(k) > value[5:3];
      equal_high[k] = 3'(k) == value[5:3];
      at_low[k] = 3'(k) >= value[2:0];
    end
    for (int j = 0; j < 64; j++) begin
      mask[j] = above_high[j/8] | (equal_high[j/8] & at_low[j%8]);
    end
    return mask;
  endfunction

  // PAIR RANGE
  // Lane 1 starts where lane 0 ends, or at the next word when it opens the next commit, so a pair
  // fills one run of bytes from the first word to the last. Only lane 0 needs its own masks, to tell
  // its bytes from those of lane 1. The bytes between two commits lie past the end of the earlier
  // head, so they take lane 1 data that the output leaves unspecified.
  logic [1:0]              lane_on;
  logic                    pair_on;
  logic [5:0]              first_word;
  logic [5:0]              stop_word;
  logic [5:0]              last_word;
  logic [6:0]              stop;
  logic [1:0]              span;
  logic [63:0]             from_first;
  logic [63:0]             below_stop;
  logic [63:0]             first_mask;
  logic [63:0]             below_split;
  logic [63:0]             lane_low;
  logic [63:0]             lane_high;
  logic [1:0][63:0]        lane_parity;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_on[l] = (l < LANES) & lane_valid[l];
    end
    stop = lane_on[1] ? lane_end[1] : lane_end[0];
    pair_on = lane_on[0] & (lane_end[0] != {1'b0, lane_dest[0]});
    first_word = lane_word[0];
    stop_word = (lane_on[1] ? lane_word[1] : lane_word[0]) + 6'(stop[6]);
    last_word = (stop[5:0] == '0) ? stop_word - 6'd1 : stop_word;
    span = 2'(last_word - first_word);
    from_first = at_or_above(lane_dest[0]);
    below_stop = ~at_or_above(stop[5:0]) | {64{stop[5:0] == '0}};
    first_mask = (span == 2'd0) ? from_first & below_stop : from_first;
    below_split = ~at_or_above(lane_end[0][5:0]);
    lane_low = from_first & (below_split | {64{lane_end[0][6]}});
    lane_high = below_split & {64{lane_end[0][6]}};
    lane_parity[0] = lane_word[0][0] ? lane_high : lane_low;
    lane_parity[1] = lane_word[0][0] ? lane_low : lane_high;
  end

  // RING MERGE
  // Where both lanes hit one byte position they hit consecutive words, so one word is even and the
  // other odd, and each ring word takes its bytes from the even or the odd lane merge.
  logic [1:0][511:0]       parity_data;
  logic [2:0][63:0]        step_write;
  logic [RING-1:0][63:0]   ring_write;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 64; j++) begin
        parity_data[p][8*j +: 8] = lane_parity[p][j] ? lane_data[0][8*j +: 8] : lane_data[1][8*j +: 8];
      end
    end
  end

  // Byte enables by word after the first, then turned to the ring slots.
  assign step_write[0] = pair_on ? first_mask : '0;
  assign step_write[1] = (pair_on & (span == 2'd1)) ? below_stop : {64{pair_on & (span == 2'd2)}};
  assign step_write[2] = (pair_on & (span == 2'd2)) ? below_stop : '0;

  for (genvar s = 0; s < RING; s++) begin : g_write
    logic [1:0] step;

    assign step = 2'(s) - first_word[1:0];
    assign ring_write[s] = step[1] ? (step[0] ? '0 : step_write[2]) : (step[0] ? step_write[1] : step_write[0]);
  end

  // RING WORDS
  // Every byte has its own clock gate, so a byte written by neither lane keeps its value.
  logic [RING-1:0][511:0]  ring_q;

  for (genvar s = 0; s < RING; s++) begin : g_ring
    for (genvar j = 0; j < 64; j++) begin : g_byte
      logic       byte_gclk;
      logic [7:0] byte_q;

      prw_clock_gate u_gate (
        .clk     (clk),
        .enable  (ring_write[s][j]),
        .scan_en (scan_en),
        .gclk    (byte_gclk)
      );

      always_ff @(posedge byte_gclk) begin
        byte_q <= parity_data[s%2][8*j +: 8];
      end

      assign ring_q[s][8*j +: 8] = byte_q;
    end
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
  // The word going out takes this cycle's lane bytes only when it is the pair's first word, because a
  // word four on may be landing in the same ring slot, and a pair never reaches back past the drain
  // pointer.
  logic [1:0]              drain_slot;
  logic                    drain;
  logic                    drain_hit;
  logic [511:0]            drain_ring;
  logic [511:0]            drain_lane;
  logic [511:0]            drain_data;
  // The slot select is copied per 64 bits and held inverted, so that synthesis keeps it apart from
  // the drain pointer and builds the select as a mux tree.
  (* keep *) logic [7:0][1:0] drain_pick_q;

  assign drain_slot = drain_q[1:0];
  assign drain = done_q[drain_slot] | new_done[drain_slot];

  for (genvar c = 0; c < 8; c++) begin : g_pick
    logic [63:0] pick_low;
    logic [63:0] pick_high;

    assign pick_low = drain_pick_q[c][0] ? ring_q[0][64*c +: 64] : ring_q[1][64*c +: 64];
    assign pick_high = drain_pick_q[c][0] ? ring_q[2][64*c +: 64] : ring_q[3][64*c +: 64];
    assign drain_ring[64*c +: 64] = drain_pick_q[c][1] ? pick_low : pick_high;
    assign drain_lane[64*c +: 64] = drain_pick_q[c][0] ? parity_data[0][64*c +: 64] : parity_data[1][64*c +: 64];
  end

  assign drain_hit = pair_on & (first_word == drain_q);

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      if (drain_hit & first_mask[j]) begin
        drain_data[8*j +: 8] = drain_lane[8*j +: 8];
      end else begin
        drain_data[8*j +: 8] = drain_ring[8*j +: 8];
      end
    end
  end

  assign word_valid = drain;
  assign word_data = drain_data;
  assign word_bytes = done_q[drain_slot] ? done_bytes_q[drain_slot] : new_bytes[drain_slot];
  assign word_end = done_q[drain_slot] ? done_end_q[drain_slot] : new_end[drain_slot];
  assign word_handle = done_q[drain_slot] ? done_handle_q[drain_slot] : ctl_handle_q[1];

  // The copies have a block of their own, marked keep, as in the rotator.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pick_q <= '1;
    end else if (drain) begin
      for (int c = 0; c < 8; c++) begin
        drain_pick_q[c] <= ~(drain_slot + 2'd1);
      end
    end
  end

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
  // The pair lands on words not yet complete and at most three words past the drain pointer, or four
  // when the word at the drain pointer leaves in this cycle. The first and third word of a pair share
  // a parity, so lane 1 stays below lane 0's offset in the third.
  logic [11:0]             split;

  assign split = {lane_word[0], 6'd0} + 12'(lane_end[0]);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (lane_on[1]) begin
        assert (lane_on[0]);
        assert (({lane_word[1], lane_dest[1]} == split) ||
                ((lane_dest[1] == '0) && (lane_word[1] == split[11:6] + 6'(split[5:0] != '0)) && (lane_end[1] < 7'd64)));
      end
      if (pair_on) begin
        assert (span != 2'd3);
        assert ((span != 2'd2) || ((stop[5:0] != '0) && (stop[5:0] <= lane_dest[0])));
        assert (((first_word - drain_q) < 6'd4) || (((first_word - drain_q) == 6'd4) && drain));
        assert (((last_word - drain_q) < 6'd4) || (((last_word - drain_q) == 6'd4) && drain));
        assert ((first_word - complete_q) < 6'd4);
        assert ((last_word - complete_q) < 6'd4);
      end
    end
  end

endmodule
