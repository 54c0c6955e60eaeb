// Lane rotator that places one segment's bytes at its destination in a two-word frame.
module prw_rotator (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // SEGMENT, ISSUE CYCLE
  input  logic                   seg_valid,
  input  logic                   seg_copy,
  input  logic                   seg_odd,
  input  logic [2:0]             seg_bank,
  input  logic [5:0]             seg_shift,
  input  logic [5:0]             seg_start,
  input  logic [5:0]             seg_dest,
  input  logic [6:0]             seg_length,
  input  logic [5:0]             seg_word,

  // SOURCES, NEXT CYCLE
  input  logic [1:0][511:0]      stage_data,
  input  logic [7:0][255:0]      pay_data,

  // FRAME, CYCLE AFTER
  output logic                   frame_valid,
  output logic [5:0]             frame_word,
  output logic [1023:0]          frame_data,
  output logic [127:0]           frame_mask
);

  // CONTROL REGISTERS
  // Selects are copied once per 64 output bits so that no copy drives more than 64 mux bits.
  logic                    valid_q;
  logic [5:0]              word_q;
  logic [6:0]              low_q;
  logic [7:0]              high_q;
  logic [7:0]              split_q;
  (* keep *) logic [15:0][5:0] shift_q;
  (* keep *) logic [15:0]      odd_q;
  (* keep *) logic [7:0]       copy_q;
  (* keep *) logic [3:0][2:0]  bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_valid) begin
      word_q <= seg_word;
      low_q <= {1'b0, seg_dest};
      high_q <= {2'b0, seg_dest} + {1'b0, seg_length};
      split_q <= 8'd64 + {2'b0, seg_dest} - {2'b0, seg_start};
      for (int c = 0; c < 16; c++) begin
        shift_q[c] <= seg_shift;
        odd_q[c] <= seg_odd;
      end
      for (int c = 0; c < 8; c++) begin
        copy_q[c] <= seg_copy;
      end
      for (int c = 0; c < 4; c++) begin
        bank_q[c] <= seg_bank;
      end
    end
  end

  // SOURCE SELECT
  // The window is the first source word and the word after it, and a payload word fills the low half.
  logic [255:0]            pay_word;
  logic [1:0][511:0]       window;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pay_word[64*c +: 64] = pay_data[bank_q[c]][64*c +: 64];
    end
    for (int c = 0; c < 8; c++) begin
      if (!copy_q[c]) begin
        window[0][64*c +: 64] = (c < 4) ? pay_word[64*(c%4) +: 64] : 64'd0;
      end else if (odd_q[c]) begin
        window[0][64*c +: 64] = stage_data[1][64*c +: 64];
      end else begin
        window[0][64*c +: 64] = stage_data[0][64*c +: 64];
      end
      if (odd_q[8+c]) begin
        window[1][64*c +: 64] = stage_data[0][64*c +: 64];
      end else begin
        window[1][64*c +: 64] = stage_data[1][64*c +: 64];
      end
    end
  end

  // ROTATE
  // Both window words turn left by (start - dest) mod 64, so byte j of either comes from byte j + shift.
  logic [1:0][6:0][511:0]  level;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      level[w][0] = window[w];
      for (int l = 0; l < 6; l++) begin
        for (int j = 0; j < 64; j++) begin
          if (shift_q[8*w + j/8][l]) begin
            level[w][l+1][8*j +: 8] = level[w][l][8*((j + (1 << l)) % 64) +: 8];
          end else begin
            level[w][l+1][8*j +: 8] = level[w][l][8*j +: 8];
          end
        end
      end
    end
  end

  // FRAME
  // Frame byte j takes window byte j - dest + start, which lies in the second word from split on.
  logic [1023:0]           frame_next;
  logic [127:0]            mask_next;

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      mask_next[j] = (7'(j) >= low_q) & (8'(j) < high_q);
      if (8'(j) >= split_q) begin
        frame_next[8*j +: 8] = level[1][6][8*(j%64) +: 8];
      end else begin
        frame_next[8*j +: 8] = level[0][6][8*(j%64) +: 8];
      end
    end
  end

  // FRAME REGISTERS
  logic frame_gclk;

  prw_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (valid_q),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    frame_data <= frame_next;
    frame_word <= word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_mask <= '0;
    end else begin
      frame_valid <= valid_q;
      frame_mask <= valid_q ? mask_next : 128'd0;
    end
  end

endmodule
