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
  logic [SLOTS-1:0][3:0]   staged_q;
  logic [SLOTS-1:0]        free_next;
  logic [SLOTS-1:0]        slot_allocated;
  logic [SLOTS-1:0]        slot_released;
  logic [4:0]              slot_next;
  logic [5:0]              credit_q;
  logic [5:0]              credit_next;

  assign staged = staged_q;

  // Slots are handed out in turn, so the next one was allocated 32 commits ago. A slot is free
  // once released with all four beats staged, which is also its state after reset.
  assign slot_next = stage_slot + 5'(stage_alloc);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_allocated[s] = stage_alloc & (stage_slot == 5'(s));
      slot_released[s] = slot_release & (slot_release_slot == 5'(s));
      free_next[s] = released_q[s] & (&staged_q[s]);
    end
  end

  assign credit_next = credit_q + 6'(pb_req_credit) - 6'(stage_alloc);

  // RETURN PATH
  // A beat on the pins goes straight to its bank's wrapper unless a read holds that bank, and
  // only then into a skid entry, preferably in the pair of entries kept for its bank (0 and 1
  // for bank 0, 2 and 3 for bank 1). Each pair offers one entry chosen by a register, and the
  // first offer whose bank is neither read nor written from the pins drains. The offers are
  // registered, so the wide skid select needs none of the read-enable logic.
  logic [SKID-1:0]         skid_valid_q;
  logic [SKID-1:0][4:0]    skid_tag_q;
  logic [SKID-1:0][1:0]    skid_beat_q;
  logic [SKID-1:0][511:0]  skid_data_q;
  logic [SKID-1:0]         skid_load;
  logic [SKID-1:0]         skid_gclk;
  logic [SKID-1:0]         skid_valid_next;
  logic [SKID-1:0]         skid_drain;
  logic [SKID-1:0]         skid_bank_next;
  logic [1:0]              load_index;
  logic                    rsp_held;

  logic [1:0]              write_pins;
  logic [1:0]              offer_q;                 // entry offered by each pair, 1 for the upper one
  logic [1:0]              offer_next;
  logic [1:0]              offer_bank_q;
  logic [1:0]              offer_bank_next;
  logic [1:0][518:0]       offer;
  logic [1:0]              offer_valid;
  logic [1:0]              offer_ready;
  logic                    drain_pair;
  logic                    drain_now;
  logic                    drain_bank;
  logic [4:0]              drain_tag;
  logic [1:0]              drain_beat;
  logic [511:0]            drain_data;
  logic [1:0]              wr_en;
  logic [1:0][5:0]         wr_addr;
  logic [1:0][511:0]       wr_data;

  assign rsp_held = pb_rsp_valid & rd_en[pb_rsp_beat[0]];

  always_comb begin
    load_index = '0;
    for (int e = SKID - 1; e >= 0; e--) begin
      if (!skid_valid_q[2'(e) ^ {pb_rsp_beat[0], 1'b0}]) begin
        load_index = 2'(e) ^ {pb_rsp_beat[0], 1'b0};
      end
    end
    for (int e = 0; e < SKID; e++) begin
      skid_load[e] = rsp_held & (load_index == 2'(e));
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_pins[b] = pb_rsp_valid & (pb_rsp_beat[0] == b[0]) & ~rd_en[b];
    end
  end

  // DRAIN
  assign offer[0] = offer_q[0] ? {skid_tag_q[1], skid_beat_q[1], skid_data_q[1]} : {skid_tag_q[0], skid_beat_q[0], skid_data_q[0]};
  assign offer[1] = offer_q[1] ? {skid_tag_q[3], skid_beat_q[3], skid_data_q[3]} : {skid_tag_q[2], skid_beat_q[2], skid_data_q[2]};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      offer_valid[p] = skid_valid_q[{p[0], offer_q[p]}];
      offer_ready[p] = offer_valid[p] & ~rd_en[offer_bank_q[p]] & ~write_pins[offer_bank_q[p]];
    end
  end

  assign drain_pair = ~offer_ready[0];
  assign drain_now = offer_ready[0] | offer_ready[1];
  assign {drain_tag, drain_beat, drain_data} = offer[drain_pair];
  assign drain_bank = offer_bank_q[drain_pair];

  // Within a pair the entry of the pair's own bank is offered first.
  always_comb begin
    for (int e = 0; e < SKID; e++) begin
      skid_drain[e] = drain_now & (drain_pair == e[1]) & (offer_q[drain_pair] == e[0]);
      skid_valid_next[e] = skid_load[e] | (skid_valid_q[e] & ~skid_drain[e]);
      skid_bank_next[e] = skid_load[e] ? pb_rsp_beat[0] : skid_beat_q[e][0];
    end
    for (int p = 0; p < 2; p++) begin
      if (skid_valid_next[2 * p] & skid_valid_next[2 * p + 1]) begin
        offer_next[p] = skid_bank_next[2 * p + 1] == p[0] && skid_bank_next[2 * p] != p[0];
      end else begin
        offer_next[p] = skid_valid_next[2 * p + 1];
      end
      offer_bank_next[p] = skid_bank_next[{p[0], offer_next[p]}];
    end
  end

  // A bank only takes beats whose bit 0 is its own number.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      wr_en[b] = write_pins[b] | (drain_now & (drain_bank == b[0]));
      wr_addr[b] = write_pins[b] ? {pb_rsp_tag, pb_rsp_beat[1]} : {drain_tag, drain_beat[1]};
    end
  end

  assign wr_data[0] = write_pins[0] ? pb_rsp_data : drain_data;
  assign wr_data[1] = write_pins[1] ? pb_rsp_data : drain_data;

  // SKID ENTRIES
  for (genvar e = 0; e < SKID; e++) begin : g_skid
    prw_clock_gate u_gate (
      .clk     (clk),
      .enable  (skid_load[e]),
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
  logic [4:0]              start_count_q;
  logic [2:0]              owed_q;
  logic [2:0]              owed_next;
  logic                    start_credit;
  logic                    credit_send;

  // The four starting credits go out in cycles 16 to 19 after release.
  assign start_credit = (start_count_q >= 5'd15) & (start_count_q <= 5'd18);
  assign credit_send = start_credit | (owed_q != '0);
  assign owed_next = owed_q + 3'(wr_en[0]) + 3'(wr_en[1]) - 3'(!start_credit && (owed_q != '0));

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= '1;
      staged_q <= '1;
      credit_q <= '0;
      stage_ready <= 1'b0;
      stage_slot <= '0;
      pb_req_valid <= 1'b0;
      skid_valid_q <= '0;
      offer_q <= '0;
      offer_bank_q <= '0;
      start_count_q <= '0;
      owed_q <= '0;
      pb_rsp_credit <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        released_q[s] <= ~slot_allocated[s] & (released_q[s] | slot_released[s]);
        for (int w = 0; w < 4; w++) begin
          staged_q[s][w] <= (staged_q[s][w] & ~slot_allocated[s]) | (wr_en[w % 2] & (wr_addr[w % 2] == 6'(2 * s + w / 2)));
        end
      end
      credit_q <= credit_next;
      stage_ready <= free_next[slot_next] & (credit_next != '0);
      stage_slot <= slot_next;
      pb_req_valid <= stage_alloc;

      skid_valid_q <= skid_valid_next;
      offer_q <= offer_next;
      offer_bank_q <= offer_bank_next;

      if (start_count_q != 5'd31) begin
        start_count_q <= start_count_q + 5'd1;
      end
      owed_q <= owed_next;
      pb_rsp_credit <= credit_send;
    end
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
    end
  end

endmodule
