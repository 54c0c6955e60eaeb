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
  logic [SLOTS-1:0]        in_use_q;
  logic [SLOTS-1:0]        released_q;
  logic [SLOTS-1:0][3:0]   staged_q;
  logic [SLOTS-1:0]        free_next;
  logic [4:0]              free_first;
  logic                    free_any;
  logic [5:0]              credit_q;
  logic [5:0]              credit_next;

  assign staged = staged_q;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      free_next[s] = ~in_use_q[s] | (released_q[s] & (&staged_q[s]));
    end
    if (stage_alloc) begin
      free_next[stage_slot] = 1'b0;
    end
    free_any = |free_next;
    free_first = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_next[s]) begin
        free_first = 5'(s);
      end
    end
  end

  assign credit_next = credit_q + 6'(pb_req_credit) - 6'(stage_alloc);

  // RETURN PATH
  // A beat on the pins goes straight to its bank's wrapper and is also kept in the skid buffer.
  // The skid copy stays valid only when a read took the wrapper in that cycle.
  logic [SKID-1:0]         skid_valid_q;
  logic [SKID-1:0][4:0]    skid_tag_q;
  logic [SKID-1:0][1:0]    skid_beat_q;
  logic [SKID-1:0][511:0]  skid_data_q;
  logic [SKID-1:0]         skid_load;
  logic [SKID-1:0]         skid_gclk;
  logic [1:0]              skid_load_index;

  always_comb begin
    skid_load_index = '0;
    for (int e = SKID - 1; e >= 0; e--) begin
      if (!skid_valid_q[e]) begin
        skid_load_index = 2'(e);
      end
    end
    for (int e = 0; e < SKID; e++) begin
      skid_load[e] = pb_rsp_valid & (skid_load_index == 2'(e));
    end
  end

  logic [1:0]              write_pins;
  logic [1:0]              write_skid;
  logic [1:0][1:0]         write_skid_index;
  logic [1:0]              wr_en;
  logic [1:0][5:0]         wr_addr;
  logic [1:0][511:0]       wr_data;
  logic [1:0]              taken;
  logic [1:0][4:0]         taken_tag;
  logic [1:0][1:0]         taken_beat;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_pins[b] = pb_rsp_valid & (pb_rsp_beat[0] == b[0]);
      write_skid[b] = 1'b0;
      write_skid_index[b] = '0;
      for (int e = SKID - 1; e >= 0; e--) begin
        if (skid_valid_q[e] & (skid_beat_q[e][0] == b[0])) begin
          write_skid[b] = 1'b1;
          write_skid_index[b] = 2'(e);
        end
      end
      wr_en[b] = write_pins[b] | write_skid[b];
      if (write_pins[b]) begin
        taken_tag[b] = pb_rsp_tag;
        taken_beat[b] = pb_rsp_beat;
        wr_data[b] = pb_rsp_data;
      end else begin
        taken_tag[b] = skid_tag_q[write_skid_index[b]];
        taken_beat[b] = skid_beat_q[write_skid_index[b]];
        wr_data[b] = skid_data_q[write_skid_index[b]];
      end
      wr_addr[b] = {taken_tag[b], taken_beat[b][1]};
      taken[b] = wr_en[b] & ~rd_en[b];
    end
  end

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
  assign owed_next = owed_q + 3'(taken[0]) + 3'(taken[1]) - 3'(!start_credit && (owed_q != '0));

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use_q <= '0;
      released_q <= '0;
      staged_q <= '0;
      credit_q <= '0;
      stage_ready <= 1'b0;
      stage_slot <= '0;
      pb_req_valid <= 1'b0;
      skid_valid_q <= '0;
      start_count_q <= '0;
      owed_q <= '0;
      pb_rsp_credit <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (in_use_q[s] & released_q[s] & (&staged_q[s])) begin
          in_use_q[s] <= 1'b0;
        end
      end
      if (slot_release) begin
        released_q[slot_release_slot] <= 1'b1;
      end
      if (stage_alloc) begin
        in_use_q[stage_slot] <= 1'b1;
        released_q[stage_slot] <= 1'b0;
        staged_q[stage_slot] <= '0;
      end
      for (int b = 0; b < 2; b++) begin
        if (taken[b]) begin
          staged_q[taken_tag[b]][taken_beat[b]] <= 1'b1;
        end
      end
      credit_q <= credit_next;
      stage_ready <= free_any & (credit_next != '0);
      stage_slot <= free_first;
      pb_req_valid <= stage_alloc;

      for (int e = 0; e < SKID; e++) begin
        if (skid_load[e]) begin
          skid_valid_q[e] <= ~taken[pb_rsp_beat[0]] | ~write_pins[pb_rsp_beat[0]];
        end else if (~write_pins[skid_beat_q[e][0]] & (write_skid_index[skid_beat_q[e][0]] == 2'(e)) & taken[skid_beat_q[e][0]]) begin
          skid_valid_q[e] <= 1'b0;
        end
      end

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
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (stage_alloc) begin
        assert (stage_ready && credit_q != '0 && !in_use_q[stage_slot]);
      end
      if (pb_rsp_valid) begin
        assert (!(&skid_valid_q));
        assert (in_use_q[pb_rsp_tag] && !staged_q[pb_rsp_tag][pb_rsp_beat]);
      end
    end
  end

endmodule
