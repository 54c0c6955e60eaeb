// Staging slots, head requests, credits and the return path into the staging macros.
module prw_stage (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // INTAKE
  output logic                   stage_ready,
  output logic [4:0]             stage_slot,
  input  logic                   stage_alloc,
  input  logic [19:0]            stage_handle,

  // PACKET BUFFER
  output logic                   pb_req_valid,
  output logic [19:0]            pb_req_handle,
  output logic [4:0]             pb_req_tag,
  input  logic                   pb_req_credit,
  input  logic                   pb_rsp_valid,
  input  logic [4:0]             pb_rsp_tag,
  input  logic [1:0]             pb_rsp_beat,
  input  logic [511:0]           pb_rsp_data,
  output logic                   pb_rsp_credit,

  // PLANNER
  output logic [31:0][3:0]       staged,
  input  logic [1:0]             rd_en,
  input  logic [1:0][5:0]        rd_addr,
  input  logic                   slot_release,
  input  logic [4:0]             slot_release_slot,

  // LANES
  output logic [1:0][511:0]      bank_data
);

  localparam int SLOTS = 32;
  localparam int SKID = 4;

  // SLOT STATE
  logic [SLOTS-1:0]        released_q;
  logic [SLOTS-1:0][3:0]   staged_base_q;           // staged bits without the last cycle's writes
  logic [SLOTS-1:0][3:0]   staged_now;
  logic [SLOTS-1:0]        free_next;
  logic [SLOTS-1:0]        slot_allocated;
  logic [SLOTS-1:0]        slot_released;
  logic [4:0]              slot_next;
  logic [5:0]              credit_q;
  logic [5:0]              credit_next;

  assign staged = staged_now;

  // Slots are handed out in turn, so the next one was allocated 32 commits ago. A slot is free
  // once released with all four beats staged, which is also its state after reset.
  assign slot_next = stage_slot + 5'(stage_alloc);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_allocated[s] = stage_alloc & (stage_slot == 5'(s));
      slot_released[s] = slot_release & (slot_release_slot == 5'(s));
      free_next[s] = released_q[s] & (&staged_now[s]);
    end
  end

  assign credit_next = credit_q + 6'(pb_req_credit) - 6'(stage_alloc);

  // RETURN PATH
  // The wide muxes into the wrappers are steered by registers only, because the return pins arrive
  // late and would have to fan out to every data bit. A skid entry that drains goes ahead of the pins,
  // and a beat on the pins goes to its bank's wrapper otherwise. When the drain or a read holds the
  // bank, a skid entry catches the beat.
  logic [SKID-1:0]         skid_valid_q;
  logic [SKID-1:0][4:0]    skid_tag_q;
  logic [SKID-1:0][1:0]    skid_beat_q;
  logic [SKID-1:0][511:0]  skid_data_q;
  logic [SKID-1:0]         skid_gclk;
  logic [SKID-1:0]         skid_bank_next;
  logic [SKID-1:0]         load_candidate;
  logic [SKID-1:0]         drain_candidate;
  logic [1:0]              load_index;

  logic [1:0]              pin_beat;
  logic [1:0]              offer_q;                 // entry offered by each pair, 1 for the upper one
  logic [1:0][518:0]       offer;
  logic [1:0]              drain_valid_q;           // a pair offers a beat of this bank
  logic [1:0]              drain_pair_q;            // the pair that this bank drains from
  logic [1:0][518:0]       drain;
  logic [1:0]              wr_en;
  logic [1:0][5:0]         wr_addr;
  logic [1:0][511:0]       wr_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pin_beat[b] = pb_rsp_valid & (pb_rsp_beat[0] == b[0]);
    end
  end

  always_comb begin
    load_index = '0;
    for (int e = SKID - 1; e >= 0; e--) begin
      if (!skid_valid_q[2'(e) ^ {pb_rsp_beat[0], 1'b0}]) begin
        load_index = 2'(e) ^ {pb_rsp_beat[0], 1'b0};
      end
    end
    for (int e = 0; e < SKID; e++) begin
      load_candidate[e] = pb_rsp_valid & (load_index == 2'(e));
      skid_bank_next[e] = load_candidate[e] ? pb_rsp_beat[0] : skid_beat_q[e][0];
    end
  end

  // WRITE PORTS
  assign offer[0] = offer_q[0] ? {skid_tag_q[1], skid_beat_q[1], skid_data_q[1]} : {skid_tag_q[0], skid_beat_q[0], skid_data_q[0]};
  assign offer[1] = offer_q[1] ? {skid_tag_q[3], skid_beat_q[3], skid_data_q[3]} : {skid_tag_q[2], skid_beat_q[2], skid_data_q[2]};

  // A bank only takes beats whose bit 0 is its own number, and the skid goes first.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      drain[b] = offer[drain_pair_q[b]];
      wr_en[b] = pin_beat[b] | drain_valid_q[b];
      wr_addr[b] = drain_valid_q[b] ? {drain[b][518:514], drain[b][513]} : {pb_rsp_tag, pb_rsp_beat[1]};
      wr_data[b] = drain_valid_q[b] ? drain[b][511:0] : pb_rsp_data;
    end
  end

  // DRAIN
  // Entries 0 and 1 are kept for bank 0 and entries 2 and 3 for bank 1. A pair offers a beat of
  // the other bank when it holds none of its own bank, or when the other pair holds none either,
  // so that both banks can drain in one cycle.
  function automatic logic [5:0] plan_offers(input logic [SKID-1:0] valid, input logic [SKID-1:0] bank);
    logic [1:0] own;
    logic [1:0] foreign;
    logic [1:0] swap;
    logic [1:0] entry;
    logic [1:0] drain_valid;
    logic [1:0] drain_pair;
    for (int p = 0; p < 2; p++) begin
      own[p] = (valid[2 * p] & (bank[2 * p] == p[0])) | (valid[2 * p + 1] & (bank[2 * p + 1] == p[0]));
      foreign[p] = (valid[2 * p] & (bank[2 * p] != p[0])) | (valid[2 * p + 1] & (bank[2 * p + 1] != p[0]));
    end
    for (int p = 0; p < 2; p++) begin
      swap[p] = foreign[p] & (~own[p] | ~own[1 - p]);
      entry[p] = ~(valid[2 * p] & (bank[2 * p] == (p[0] ^ swap[p])));
    end
    for (int b = 0; b < 2; b++) begin
      drain_valid[b] = (own[b] & ~swap[b]) | swap[1 - b];
      drain_pair[b] = (own[b] & ~swap[b]) ? b[0] : ~b[0];
    end
    return {drain_pair, drain_valid, entry};
  endfunction

  // The next skid state is worked out for each value of the two read enables. All four are
  // registered with the read enables, which pick one in the next cycle. The read enables come late
  // from the planner at the other end of C2 and then only reach flops here.
  logic [3:0][SKID-1:0]    valid_after;
  logic [3:0][5:0]         offers_after;
  logic [3:0][SKID-1:0]    valid_after_q;
  logic [3:0][5:0]         offers_after_q;
  logic [1:0]              rd_en_q;

  always_comb begin
    for (int e = 0; e < SKID; e++) begin
      drain_candidate[e] = (drain_valid_q[0] & (drain_pair_q[0] == e[1]) & (offer_q[e[1]] == e[0])) |
                           (drain_valid_q[1] & (drain_pair_q[1] == e[1]) & (offer_q[e[1]] == e[0]));
    end
    for (int r = 0; r < 4; r++) begin
      logic [1:0] read;
      read = 2'(r);
      for (int e = 0; e < SKID; e++) begin
        valid_after[r][e] = (load_candidate[e] & (read[pb_rsp_beat[0]] | drain_valid_q[pb_rsp_beat[0]])) |
                            (skid_valid_q[e] & ~(drain_candidate[e] & ~read[skid_beat_q[e][0]]));
      end
      offers_after[r] = plan_offers(valid_after[r], skid_bank_next);
    end
  end

  assign skid_valid_q = valid_after_q[rd_en_q];
  assign {drain_pair_q, drain_valid_q, offer_q} = offers_after_q[rd_en_q];

  // SKID ENTRIES
  // A free entry loads the pins in every cycle, and holds a beat only once it is valid. The pins and
  // the read enables, which decide whether a beat is kept, then stay out of the clock-gate enable,
  // which must settle ahead of the early clock at the gate.
  for (genvar e = 0; e < SKID; e++) begin : g_skid
    prw_clock_gate u_gate (
      .clk     (clk),
      .enable  (~skid_valid_q[e]),
      .scan_en (scan_en),
      .gclk    (skid_gclk[e])
    );

    logic [4:0]   tag_q;
    logic [1:0]   beat_q;
    logic [511:0] data_q;

    always_ff @(posedge skid_gclk[e]) begin
      tag_q <= pb_rsp_tag;
      beat_q <= pb_rsp_beat;
      data_q <= pb_rsp_data;
    end

    assign skid_tag_q[e] = tag_q;
    assign skid_beat_q[e] = beat_q;
    assign skid_data_q[e] = data_q;
  end

  // STAGING MACROS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      prw_sram_64x256 u_staging (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .rd_en   (rd_en[b]),
        .rd_addr (rd_addr[b]),
        .wr_en   (wr_en[b]),
        .wr_addr (wr_addr[b]),
        .wr_data (wr_data[b][256*h +: 256]),
        .wr_done (),
        .rd_data (bank_data[b][256*h +: 256])
      );
    end
  end

  // RETURN CREDITS
  // A beat written in this cycle sends its credit in the next, so that four credits cover a packet
  // buffer that answers three cycles after the credit. The credit register therefore takes the read
  // enables, which decide whether the beat was written, through one 4:1 mux.
  logic [4:0]              start_count_q;
  logic [2:0]              owed_q;
  logic [3:0][2:0]         owed_total;
  logic [3:0][2:0]         owed_after;
  logic [3:0][2:0]         owed_after_q;
  logic [3:0]              credit_after;
  logic                    start_credit;

  // The four starting credits go out in cycles 16 to 19 after release.
  assign start_credit = (start_count_q >= 5'd15) & (start_count_q <= 5'd18);
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0] read;
      read = 2'(r);
      owed_total[r] = owed_q + 3'(wr_en[0] & ~read[0]) + 3'(wr_en[1] & ~read[1]);
      credit_after[r] = start_credit | (owed_total[r] != '0);
      owed_after[r] = owed_total[r] - 3'(!start_credit && (owed_total[r] != '0));
    end
  end

  assign owed_q = owed_after_q[rd_en_q];

  // STAGED BITS
  // A write taken in the last cycle is added to the registered bits here, for the same reason.
  logic [1:0]              wr_en_q;
  logic [1:0][5:0]         wr_addr_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < 4; w++) begin
        staged_now[s][w] = staged_base_q[s][w] | (wr_en_q[w % 2] & ~rd_en_q[w % 2] & (wr_addr_q[w % 2] == 6'(2 * s + w / 2)));
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= '1;
      staged_base_q <= '1;
      wr_en_q <= '0;
      rd_en_q <= '0;
      credit_q <= '0;
      stage_ready <= 1'b0;
      stage_slot <= '0;
      pb_req_valid <= 1'b0;
      valid_after_q <= '0;
      offers_after_q <= '0;
      start_count_q <= '0;
      owed_after_q <= '0;
      pb_rsp_credit <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        released_q[s] <= ~slot_allocated[s] & (released_q[s] | slot_released[s]);
        staged_base_q[s] <= staged_now[s] & ~{4{slot_allocated[s]}};
      end
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
      credit_q <= credit_next;
      stage_ready <= free_next[slot_next] & (credit_next != '0);
      stage_slot <= slot_next;
      pb_req_valid <= stage_alloc;

      valid_after_q <= valid_after;
      offers_after_q <= offers_after;

      if (start_count_q != 5'd31) begin
        start_count_q <= start_count_q + 5'd1;
      end
      owed_after_q <= owed_after;
      pb_rsp_credit <= credit_after[rd_en];
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= wr_addr;
  end

  always_ff @(posedge clk) begin
    if (stage_alloc) begin
      pb_req_handle <= stage_handle;
      pb_req_tag <= stage_slot;
    end
  end

  // CHECKS
  logic [7:0] beats_due_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_due_q <= '0;
    end else begin
      beats_due_q <= beats_due_q + (pb_req_valid ? 8'd4 : 8'd0) - 8'(pb_rsp_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (stage_alloc) begin
        assert (stage_ready && credit_q != '0);
      end
      if (pb_rsp_valid) begin
        assert (!(&skid_valid_q));
        assert (beats_due_q != '0);
      end
      for (int b = 0; b < 2; b++) begin
        if (drain_valid_q[b]) begin
          assert (skid_valid_q[{drain_pair_q[b], offer_q[drain_pair_q[b]]}] && skid_beat_q[{drain_pair_q[b], offer_q[drain_pair_q[b]]}][0] == b[0]);
        end
      end
    end
  end

endmodule
