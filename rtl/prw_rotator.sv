// Lane rotator that turns one segment's bytes to their destination offset in a 64-byte word.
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

  // SOURCES, ISSUE CYCLE FOR PAYLOAD, NEXT CYCLE FOR STAGING
  input  logic [7:0][255:0]      pay_data,
  input  logic [1:0][511:0]      stage_data,

  // LANE WORD, CYCLE AFTER
  output logic                   lane_valid,
  output logic [5:0]             lane_word,
  output logic [5:0]             lane_dest,
  output logic [6:0]             lane_end,
  output logic [511:0]           lane_data
);

  // CONTROL REGISTERS
  // Selects are copied so that no copy drives more than 64 mux bits.
  logic                        valid_q;
  logic [5:0]                  word_q;
  logic [5:0]                  dest_q;
  logic [6:0]                  length_q;
  (* keep *) logic [7:0][5:0]  shift_q;  // copy, level
  logic [5:0]                  start_q;
  logic                        odd_q;
  (* keep *) logic [3:0][0:0]  copy_q;   // one element per copy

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
      dest_q <= seg_dest;
      length_q <= seg_length;
      start_q <= seg_start;
      odd_q <= seg_odd;
    end
  end

  // The copies have a block of their own, marked keep, and each copy is one element of its array.
  // Synthesis merged copies that shared an element, and each select then drove all 512 mux bits.
  (* keep *)
  always_ff @(posedge clk) begin
    if (seg_valid) begin
      for (int l = 0; l < 6; l++) begin
        for (int c = 0; c < 8; c++) begin
          shift_q[c][l] <= seg_shift[l];
        end
      end
      for (int c = 0; c < 4; c++) begin
        copy_q[c] <= seg_copy;
      end
    end
  end

  // PAYLOAD SELECT
  // The planner issues a payload segment only once its word has been at the macro output for a
  // cycle, so the select is made in the issue cycle and registered beside the payload columns. The
  // wire to the merge then starts from a flop. The register loads every cycle and needs no clock
  // gate, whose enable would come from the issue decision at the end of the cycle.
  logic [255:0]                pay_word;
  logic [255:0]                pay_word_q;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [3:0][7:0] by_two;
      logic [1:0][7:0] by_four;
      for (int k = 0; k < 4; k++) begin
        by_two[k] = seg_bank[0] ? pay_data[2*k+1][8*i +: 8] : pay_data[2*k][8*i +: 8];
      end
      for (int k = 0; k < 2; k++) begin
        by_four[k] = seg_bank[1] ? by_two[2*k+1] : by_two[2*k];
      end
      pay_word[8*i +: 8] = seg_bank[2] ? by_four[1] : by_four[0];
    end
  end

  always_ff @(posedge clk) begin
    pay_word_q <= pay_word;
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

  // MERGE
  // Byte i comes from the word holding the start when i >= start, else from the word after it, so
  // segment byte k sits at (start + k) mod 64. A payload word takes the low 32 bytes.
  logic [511:0]                merged;

  always_comb begin
    logic [63:0] from_start;
    from_start = at_or_above(start_q);
    for (int i = 0; i < 64; i++) begin
      logic from_one;
      from_one = odd_q ^ ~from_start[i];
      merged[8*i +: 8] = from_one ? stage_data[1][8*i +: 8] : stage_data[0][8*i +: 8];
      if (i < 32) begin
        if (!copy_q[i/8]) begin
          merged[8*i +: 8] = pay_word_q[8*i +: 8];
        end
      end
    end
  end

  // ROTATE
  // Byte j takes merged byte (j + start - dest) mod 64, so segment byte k lands at (dest + k) mod 64.
  logic [6:0][511:0]           level;

  always_comb begin
    level[0] = merged;
    for (int l = 0; l < 6; l++) begin
      for (int j = 0; j < 64; j++) begin
        if (shift_q[j/8][l]) begin
          level[l+1][8*j +: 8] = level[l][8*((j + (1 << l)) % 64) +: 8];
        end else begin
          level[l+1][8*j +: 8] = level[l][8*j +: 8];
        end
      end
    end
  end

  // LANE REGISTERS
  logic lane_gclk;

  prw_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (valid_q),
    .scan_en (scan_en),
    .gclk    (lane_gclk)
  );

  always_ff @(posedge lane_gclk) begin
    lane_data <= level[6];
    lane_word <= word_q;
    lane_dest <= dest_q;
    lane_end <= {1'b0, dest_q} + length_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= valid_q;
    end
  end

endmodule
